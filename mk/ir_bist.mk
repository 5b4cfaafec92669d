# Power and IR drop at the BIST load

IR_BIST_ARGS := -D workload=test=bist -D workload_from=bist_start_ns -D workload_to=bist_end_ns --only power,ir
IR_BIST_SLICE_OUT := build/signoff_bist_slice
IR_BIST_TOP_OUT := build/signoff_bist_top

# Both loads side by side, from the main sign-off run's report and the BIST run's. Arguments: the target,
# the functional report, the BIST report, and for the top the slice's BIST report.
define IR_BIST_COMPARE
import json, re, sys

target, functional_path, bist_path, *slice_paths = sys.argv[1:]
shown = ("power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv")
needed = ("power_mw", "ir_drop_pct", "ir_drop_mv")


def stop(text):
    print(f"{target}: FAIL, {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        stop(f"{path} cannot be read ({error})")
    for name in needed:
        if name not in report.get("figures", {}):
            stop(f"{path} has no figure {name}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            stop(f"{path} has no {check} check")
    return report


def item(report, check, name):
    return next((entry["text"] for entry in report["checks"][check]["items"] if entry["name"] == name), "no such item")


loads = {"functional": read(functional_path), "BIST": read(bist_path)}

# Runs and windows
for load, report in loads.items():
    path = functional_path if load == "functional" else bist_path
    print(f"{load:<11} {path}, {report['name']}, verdict {report['verdict']}")
    print(f"            {item(report, 'power', 'total')}")
    for note in report["checks"]["power"]["notes"]:
        if note.startswith(("activity is counted", "each ")):
            print(f"            {note}")

# Figures
print(f"{'figure':<16}{'functional':>12}{'BIST':>12}")
for name in shown:
    values = [report["figures"].get(name) for report in loads.values()]
    print(f"{name:<16}" + "".join(f"{value:>12.4f}" if value is not None else f"{'-':>12}" for value in values))

# Each rail
for load, report in loads.items():
    for entry in report["checks"]["ir"]["items"]:
        if entry["name"].startswith("drop/"):
            print(f"{load:<11} {entry['name']:<9} {entry['status']:<5} {entry['text']}")

# Same layout for both loads
odbs = [{path: digest for path, digest in report["inputs"].items() if path.endswith(".odb")} for report in loads.values()]
if odbs[0] != odbs[1]:
    print("note: the two loads were measured on different layouts; run the main sign-off again for a fair comparison")

# The top counts each slice at the power of the slice's full sign-off run, because a run with --only power,ir
# reads no GDS for the top to match. Stop when that is more than 1% off the slice's BIST power, since the
# top's BIST figure would then not stand for the BIST load.
for slice_path in slice_paths:
    slice_power = read(slice_path)["figures"]["power_mw"]
    counted = [re.match(r"each (\S+) counts with the ([\d.]+) mW", note) for note in loads["BIST"]["checks"]["power"]["notes"]]
    counted = [match for match in counted if match]
    if not counted:
        stop(f"{bist_path} counts no power for its slices")
    for match in counted:
        print(f"BIST        each {match[1]} at {match[2]} mW; its own BIST run, {slice_path}, gives {slice_power:.4g} mW")
        if abs(float(match[2]) - slice_power) > 0.01 * slice_power:
            stop(f"the top's BIST load counts each {match[1]} at {match[2]} mW, more than 1% off its BIST power of {slice_power:.4g} mW")

# Heavier load
power = {load: report["figures"]["power_mw"] for load, report in loads.items()}
drop = {load: report["figures"]["ir_drop_pct"] for load, report in loads.items()}
heavier, lighter = sorted(power, key=power.get, reverse=True)
verdict = "the loads are equal" if power[heavier] == power[lighter] else f"the {heavier} load is heavier"
print(f"{target}: {verdict}, {power[heavier]:.4g} mW against {power[lighter]:.4g} mW; "
      f"worst drop {drop[heavier]:.4g}% against {drop[lighter]:.4g}%")
endef
export IR_BIST_COMPARE

.PHONY: ir-bist-slice ir-bist-top

# The slice at the BIST load, against build/signoff/tlb_slice from the main sign-off run
ir-bist-slice:
	@echo "ir-bist-slice: power and IR drop of the slice in BIST, into $(IR_BIST_SLICE_OUT)"
	@status=0; \
	signoff run signoff/tlb_slice.toml $(IR_BIST_ARGS) -j $(SIGNOFF_CORES) --out $(IR_BIST_SLICE_OUT) || status=1; \
	python3 -c "$$IR_BIST_COMPARE" ir-bist-slice build/signoff/tlb_slice/report.json $(IR_BIST_SLICE_OUT)/report.json || status=1; \
	exit $$status

# The top at the BIST load, after ir-bist-slice
ir-bist-top:
	@test -s $(IR_BIST_SLICE_OUT)/report.json \
	  || { echo "ir-bist-top: FAIL, $(IR_BIST_SLICE_OUT)/report.json is missing; run make ir-bist-slice first"; exit 1; }
	@echo "ir-bist-top: power and IR drop of the unit in BIST, into $(IR_BIST_TOP_OUT)"
	@status=0; \
	signoff run signoff/bharal_tlb.toml $(IR_BIST_ARGS) -j $(SIGNOFF_CORES) --out $(IR_BIST_TOP_OUT) || status=1; \
	python3 -c "$$IR_BIST_COMPARE" ir-bist-top build/signoff/bharal_tlb/report.json $(IR_BIST_TOP_OUT)/report.json \
	  $(IR_BIST_SLICE_OUT)/report.json || status=1; \
	exit $$status
