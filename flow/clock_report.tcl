# core_clk skew, insertion delay and port-register spread of bsync at one corner (openroad flow/clock_report.tcl)
#
# CLOCK_ODB is the database, CLOCK_CORNER its corner (slow, fast or typical)
# and CLOCK_SPEF an optional parasitics file. Each figure prints one line, and
# the exit code is the number of figures that missed their limit or could not
# be measured. Limits come from the variables below or from the specification.

set corner $::env(CLOCK_CORNER)
set limit_skew [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]
set limit_insertion [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set limit_spread [expr {[info exists ::env(PORT_SPREAD_PS)] ? $::env(PORT_SPREAD_PS) : 25.0}]
set limit_duty [expr {[info exists ::env(CLOCK_DUTY_PS)] ? $::env(CLOCK_DUTY_PS) : 2.0}]

set failures 0
proc figure {name value limit unit detail} {
  if {$value eq ""} {
    puts "FAIL $name: not measured ($detail)"
    incr ::failures
  } elseif {$value > $limit} {
    puts [format "FAIL %s: %.1f %s, limit %.1f (%s)" $name $value $unit $limit $detail]
    incr ::failures
  } else {
    puts [format "PASS %s: %.1f %s, limit %.1f (%s)" $name $value $unit $limit $detail]
  }
}

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::env(STAGE_SCENES) [list func_25g:$corner func_12g5:$corner]
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: $::env(CLOCK_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: global route"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
sta::worst_slack_cmd max

# Clock arrival at a pin in one scene, in ps from the clock's edge at its
# source: the late (max) or early (min) arrival of the given edge, not
# inverted on the way.
proc arrival {pin scene clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [[sta::find_clock $clock] time $edge]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_scene tag_clock tag_mark]} continue
    if {$tag_scene ne $scene || $tag_clock ne $clock || $tag_mark ne $mark} continue
    set time [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

foreach mode {func_25g func_12g5} {
  set scene ${mode}_$corner
  set_mode $mode
  sta::set_cmd_scene [sta::find_scene $scene]
  if {[get_clocks -quiet core_clk] eq "" || ![[sta::find_clock core_clk] is_propagated]} {
    figure "$mode $corner core_clk" "" 0 ps "no propagated core_clk"
    continue
  }

  # Sinks: every register clock pin and every SRAM clock pin
  set sinks {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    lappend sinks $pin rise
  }
  foreach pin [all_registers -fall_clock core_clk -edge_triggered -clock_pins] {
    lappend sinks $pin fall
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/clk] rise
    }
  }

  set late {}
  set middle {}
  set unmeasured {}
  foreach {pin edge} $sinks {
    set name [get_full_name $pin]
    set max [arrival $pin $scene core_clk $edge max]
    set min [arrival $pin $scene core_clk $edge min]
    if {$max eq "" || $min eq ""} {
      lappend unmeasured $name
      continue
    }
    dict set late $name $max
    dict set middle $name [expr {($max + $min) / 2.0}]
  }
  if {[llength $unmeasured]} {
    figure "$mode $corner core_clk sinks" "" 0 ps \
      "[llength $unmeasured] sinks without a core_clk arrival, e.g. [lrange $unmeasured 0 2]"
  }
  if {![dict size $late]} {
    figure "$mode $corner core_clk" "" 0 ps "no sinks"
    continue
  }

  # Insertion and skew, from the late arrivals
  set order [lsort -real -stride 2 -index 1 $late]
  lassign [lrange $order 0 1] first_pin first_time
  lassign [lrange $order end-1 end] last_pin last_time
  figure "$mode $corner core_clk insertion" $last_time $limit_insertion ps \
    "[dict size $late] sinks, latest $last_pin"
  figure "$mode $corner core_clk skew" [expr {$last_time - $first_time}] $limit_skew ps \
    [format "earliest %s at %.1f ps" $first_pin $first_time]

  # Port registers about their mean, from the midpoint of early and late
  set port_pins {}
  set groups [dict create \
    phy [get_fanout -flat -from [get_ports phy_data*] -endpoints_only -only_cells] \
    mac [concat \
      [get_fanout -flat -from [get_ports {mac_tb_sync mac_desc_valid mac_desc_data*}] -endpoints_only -only_cells] \
      [get_fanin -flat -to [get_ports {mac_desc_ready mac_stat_*}] -startpoints_only -only_cells]] \
    ldpc [get_fanin -flat -to [get_ports {ldpc_data* ldpc_valid ldpc_cw_start ldpc_tag*}] -startpoints_only -only_cells]]
  set port_times {}
  set group_counts {}
  dict for {group cells} $groups {
    set count 0
    foreach cell $cells {
      foreach pin [get_pins -quiet -of_objects $cell -filter is_clock] {
        set name [get_full_name $pin]
        if {[dict exists $middle $name] && ![dict exists $port_times $name]} {
          dict set port_times $name [dict get $middle $name]
          incr count
        }
      }
    }
    lappend group_counts "$group $count"
    if {!$count} {
      figure "$mode $corner $group port registers" "" 0 ps "none found on core_clk"
    }
  }
  if {[dict size $port_times]} {
    set times [dict values $port_times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst_pin ""
    set worst 0.0
    dict for {name time} $port_times {
      if {abs($time - $mean) >= $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $name
      }
    }
    figure "$mode $corner port register spread" $worst $limit_spread ps \
      [format "mean %.1f ps over %s registers, farthest %s" $mean [join $group_counts ", "] $worst_pin]
  }

  # Duty cycle at the mux output: fall minus rise delay from the rate-clock pin
  set mux_out [get_pins -of_objects [get_nets core_clk] -filter direction==output]
  set master [expr {$mode eq "func_25g" ? "rx_clk25" : "rx_clk12"}]
  set source [sta::find_pin $master]
  set delays {}
  foreach edge {rise fall} {
    set at_pin [arrival $source $scene $master $edge max]
    set at_mux [arrival $mux_out $scene core_clk $edge max]
    if {$at_pin ne "" && $at_mux ne ""} {
      lappend delays [expr {$at_mux - $at_pin}]
    }
  }
  if {[llength $delays] != 2} {
    figure "$mode $corner core_clk duty-cycle distortion" "" 0 ps "no arrival at [get_full_name $mux_out]"
  } else {
    lassign $delays rise fall
    figure "$mode $corner core_clk duty-cycle distortion" [expr {abs($fall - $rise)}] $limit_duty ps \
      [format "rise %.1f ps, fall %.1f ps from %s to %s" $rise $fall $master [get_full_name $mux_out]]
  }
}

exit $failures
