# Port registers against the mean clock arrival
#
# Sign-off holds each port register's clock within the port-skew limit (5% of the period) of the
# mean arrival at SS. A port register clocked earlier than the limit less a margin gets delay
# buffers of about PORT_DELAY_STEP_PS each ahead of its clock pin, placed on the register. On
# top-route-6 u_bus_stage3/bc_vol_out[2] was clocked 69.8 ps before the mean arrival of 772.2 ps
# at SS, against 47.2 ps (top-signoff-6). Sourced by the top's repair stage, on the built tree,
# and by its ECO stage, on the routed database. A register clocked late is reported, not moved.

# The registers that a path from an input port ends at, or a path to an output port starts from
proc port_registers {clock} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner slow \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set pins [$inst getName] $inst
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_name [get_property $path startpoint_clock]] ne $clock} {
      continue
    }
    set pin [get_property $path startpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set pins [$inst getName] $inst
    }
  }
  return [dict values $pins]
}

proc delay_early_port_registers {clock prefix {resizer 0}} {
  set mean [mean_clock_arrival $clock slow]
  set bound [expr {$::env(PORT_SKEW_PS) - $::env(PORT_SKEW_MARGIN_PS)}]
  # Clock arrivals as the mean counts them, without the derates that a path's arrival carries
  set arrivals [dict create]
  dict for {name pins} [::clock_arrival::latencies] {
    if {$name ne $clock} {
      continue
    }
    dict for {pin corners} $pins {
      dict set arrivals [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
    }
  }
  set delayed 0
  set late 0
  set serial 0
  set block [ord::get_db_block]
  foreach inst [port_registers $clock] {
    set clock_pin [$inst findITerm CLK]
    set name [string map {\\ {}} "[$inst getName]/CLK"]
    if {$clock_pin eq "NULL" || ![dict exists $arrivals $name]} {
      continue
    }
    set arrival [dict get $arrivals $name]
    if {$arrival > $mean + $bound} {
      incr late
      puts "flow: port register [$inst getName] clocked [format %.1f [expr {$arrival - $mean}]] ps after the mean"
      continue
    }
    if {$arrival >= $mean - $bound} {
      continue
    }
    set count [expr {int(ceil(($mean - $bound - $arrival) / $::env(PORT_DELAY_STEP_PS)))}]
    puts "flow: port register [$inst getName] clocked [format %.1f [expr {$mean - $arrival}]] ps before the mean, $count delay buffers"
    lassign [$inst getLocation] x y
    if {$resizer} {
      # Through the resizer, which keeps the global route's parasitics consistent: the
      # database edits below stopped the global-route stage of top-route-8 with EST-0104
      set pin [string map {\\ {}} "[$inst getName]/CLK"]
      set dbu [$block getDbUnitsPerMicron]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial
        incr serial
        set buffer_net [$clock_pin getNet]
        $buffer_net setSigType CLOCK
      }
    } else {
      set net [$clock_pin getNet]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] \
          ${prefix}_$serial]
        set buffer_net [odb::dbNet_create $block ${prefix}_net_$serial]
        incr serial
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $buffer_net
      }
      $clock_pin disconnect
      $clock_pin connect $net
    }
    incr delayed
  }
  if {!$resizer} {
    global_connect
  }
  puts "flow: mean port-register arrival [format %.1f $mean] ps; $delayed early port registers delayed, $late late ones left"
  return $delayed
}
