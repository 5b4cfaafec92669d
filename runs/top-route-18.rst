Top of the mended RTL with the arbiter hold (top-route-18)
==========================================================

The top of 6dae9e5: the RTL of top-route-17 with DD-6 mended (the miss arbiter loads no new
request while the sequencer's control header waits), on slice-route-9's abstract, whose views
slice-route-10 left byte for byte unchanged, and with the eco stage of bf94c5f. ``make route-top``
on the recorded thread count (14) ran from synthesis at 16:17 UTC, beside two bench builds of the
new run and a CI run.

.. code-block:: text

   synth:    14,432 cells (14,394 on top-route-17)
   place:    setup +0.3 ps, hold +11.2 ps, utilization 85.0% (placement parasitics)
   repair:   worst slack max -202.72, min -85.90 on the stage's own report
   groute:   552 s; CUGR wire overflow 263 (2,333 nets after maze routing; 72 on top-route-17);
             134 nets leave their pins' box by more than 20 um; repair_design 228 buffers on
             110 nets; the first setup repair stopped on the global routes at once (RSZ-0074 on
             u_arbiter/net5705, at -260.0 ps) and the stage's repairs went on with placement
             parasitics: setup -385.9 ps on scan_out[67] left, hold repair 40 buffers (RSZ-0064,
             -116.0 ps on u_slice7/fp_valid), 22 GRT-0304 lines
   reroute:  85 s; overflow 882; 104 detoured nets given corridors, 0 left; on the fresh global
             routes setup -538.5 ps (u_bist_control/bist_fail[64] D, a two-cycle path), hold
             -96.3 ps (u_bus_stage2/bc_data_out[105] D)
   droute:   pass 0 7,417 markers in 51 minutes (6,044 in about 40 minutes on top-route-17)

The groute stage took 552 s where top-route-17's took 6,724 s: its first setup repair stopped on
RSZ-0074 at once, so no repair ran on the global routes whose lost guides (GRT-0304) had made
top-route-17's repairs chase scan-enable pins for nearly two hours. The CUGR route has nearly
four times top-route-17's overflow from a placement of the same utilization; the cause is not
traced.

The droute stage ran its one round in 7,896 s (7,417, 617, 282, 17 markers) and left 17 markers
to the eco stage, which started at 19:08 UTC. On the extracted detailed route it read, before
its edits, worst setup -141.87 ps and worst hold -16.11 ps (both corners, functional mode). A
diagnostic reading of the same database and SPEF (OpenROAD's timer, SS, functional mode, one
thread; not a sign-off run) has the worst setup paths on input ports into ``u_slice7``, each
behind hold cells that the earlier stages put on the port:

.. code-block:: text

   u_slice7/scan_in[6]    -141.9 ps  scan_in[62], hold13099, hold10598 (HB4xp67), input1048,
                                     hold10599 (HB4xp67): 326 ps in the three hold cells
   u_slice7/fp_data[49]   -136.5 ps
   u_slice7/scan_in[7]    -125.5 ps
   u_slice6/scan_in[7]    -112.2 ps
   tns                    -15,401 ps

The eco stage then swapped 817 cells to SLVT for setup and 190 after the test control flops, gave
261 endpoints a delay cell in round 0 (180 HB2xp67, 81 BUFx2) and 47 in round 1 (BUFx2), leaving
hold at -18.07 ps before routing, placed 507 cells anew and routed 964 changed nets, the 3,014
nets beside them and 347 nets in and beside the droute markers again. Its first routing round
went 5,922, 594, 426, 34, 13, 13, 4 markers over its passes (about 50 minutes for the first, whole-die
pass) and ended at 21:35 UTC with 4 markers, whose 2 nets lost their wires for a second round in
a session of its own.

The second round (its route stopped once on DRT-1231 at
``u_arbiter/g_buffer[4].u_buffer/g_entry[2].addr_q[31]$_DFF_P_/SE`` and began again) wrote
``eco.odb`` at 00:56 UTC with 4 markers, all on one net, and a third round began; it stood at 248
markers after its first pass and was stopped with the session. The 4 markers:

.. code-block:: text

   Short  net6849 with u_slice4 (its pin res_data[77])   M4  259.62..260.04, 451.15
   Short  net6849 with net2756 (res_data[77])              M4  259.84..260.17, 451.15
   Short  net6849 with u_slice4                            M5  259.63..259.66, 451.13
   Short  net6849 with u_slice4                            M6  259.57..259.67, 451.14

net6849 is ``bc_vol[3]`` to ``u_slice4`` and ``u_slice5`` (their pins on the slices' south
edges at x 257.9 um), driven by ``place6851`` 1.2 um east of ``u_slice4`` at y 452.8 um. Its
guides (diagnostic read of ``eco.odb``) were the corridor that the eco stage gave it after the
incremental global route: M7 in the gcell column 259.35..259.92 um, over the slice's east edge,
and the layers below only in the rows outside the slices, over the corridor's width. At the
driver no guide below M7 was left, and the router took the net from the driver on M2 and M3 to
M4 at y 451.16 um, across the pin ``res_data[77]``, and up to M7 at x 259.6 um inside the
slice's edge. The corridor rule (``detours.tcl``) cuts the lower layers by the slices' rows
alone; the fix (ae05e6a, ``marker_corridors.tcl``) gives the nets in an earlier stage's markers a
corridor whose lower layers leave out the slices' boxes only, with the M7 column clear of the
slices beside it (for net6849: 260.49..261.06 um). The hold_trim stage applies it to the eco
stage's markers ahead of its route.

The eco stage's script now stops after one round in a session of its own (ae05e6a), which is
where ``eco.odb`` was taken: its stamp was written by hand, with the stage runner's hash of the
inputs of ae05e6a, on the database of the run above. A build from empty runs the stage of
ae05e6a in full, whose corridors are those of ``detours.tcl`` as before. The stages from
hold_swap on ran from ae05e6a at 03:04 UTC.

The hold_swap stage ran in 87 s. The hold_trim stage of ae05e6a (timed flat in every mode at SS
and FF) removed 574 hold cells (58.5 um2) and routed 514 changed nets and the 2,583 nets beside
the removed cells again; ``marker_corridors.tcl`` gave net6849 and net2756 their corridors (M7
column 260.49..261.06 um). Its route, from about 03:46 to 05:37 UTC, went 2,851, 305, 239, 5, 5
and 5 markers over its passes, and the 5 left were net6849 again, one row higher:

.. code-block:: text

   Short  net6849 with u_slice4                    M4  259.48..260.04, 453.89
   Short  net6849 with net2764                     M4  259.84..260.31, 453.89
   Short  net6849 with u_slice4                    M5  259.49..259.51, 453.88
   Short  net6849 with u_slice4                    M6  259.06..259.52, 453.89
   Short  net6849 with VSS                         M6  259.06..259.49, 453.89

The net's new wire (diagnostic read of the stage's database) runs on M7 at x 259.09 um over
``u_slice4`` from y 419.6 to 505.0 um, dropping to M6 in the channels below and above the slice,
which is clean, and reaches the driver through M4 to M6 in the slice's east edge. That M7 track
lies outside the corridor's M7 column but inside its lower-layer box, which reached MACRO_HALO
(1 um) into the slice's side: the router takes a guide's whole gcells and takes M7 over the via
guides from M6. 6951fdd cuts the corridors' lower layers by each slice's full width; the slice's
side pins stay inside the gcell over its edge. The stage's second round, in a session of its
own, was stopped at 05:50 UTC, 20% into its first pass at 135 markers, and the stage was run
again from the start on 6951fdd at 05:53 UTC: it now routes once and leaves any markers to the
hold_fix stage, which routes them even with no delay cell to add.

The second attempt of the hold_trim stage (6951fdd, from 05:53 UTC) removed the same 574 cells
and gave net6849 and net2756 the same corridors as the first (the eco stage's markers; the
change of 6951fdd touches only the boxes below M7 beside a slice, M7 column again 260.49..261.06
um). Its route began at about 06:46 UTC; the first pass ended at 2,496 markers after about 51
minutes (2,851 in the first attempt), and the second stood at 723 markers 80% through, 39
minutes in, at 08:16 UTC, when the session had to land. The stage did not end and left no
stamp: the next session runs it again from its start (about 2 h 40 min on 14 threads).

Left open by this record: the stages from hold_trim on (hold_trim, hold_fix, final, gds); the
top's sign-off and own checks; the input paths above; the corridor rule of the reroute and eco
stages, to be changed in the next run from the reroute stage.

The build folder that held this run's databases was gone at the start of the next session, so
the run ended here. The top of the same RTL was built again from empty on a slice built again
from empty (top-route-19 on slice-route-11), with the corridor rule of the reroute and eco stages
changed as described above (fabb432).
