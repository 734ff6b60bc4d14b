# core_clk skew, insertion delay, port registers and forwarded clocks of bsync at one corner (openroad flow/clock_report.tcl)
#
# CLOCK_ODB is the database, CLOCK_CORNER its corner (slow, fast or typical)
# and CLOCK_SPEF an optional parasitics file. Each figure prints one line, and
# the exit code is the number of figures that missed their limit or could not
# be measured. Limits come from the variables below or from the specification.

set corner $::env(CLOCK_CORNER)
set limit_skew [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]
set limit_insertion [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set limit_offset [expr {[info exists ::env(PORT_OFFSET_PS)] ? $::env(PORT_OFFSET_PS) : 25.0}]
set limit_forwarded [expr {[info exists ::env(FORWARDED_CLOCK_PS)] ? $::env(FORWARDED_CLOCK_PS) : 18.0}]
set limit_duty [expr {[info exists ::env(CLOCK_DUTY_PS)] ? $::env(CLOCK_DUTY_PS) : 2.0}]

# One figure line: a value over its limit fails, or under it for a minimum
set failures 0
proc figure {name value limit unit detail {bound max}} {
  if {$value eq ""} {
    puts "FAIL $name: not measured ($detail)"
    incr ::failures
    return
  }
  set missed [expr {$bound eq "max" ? $value > $limit : $value < $limit}]
  set words [expr {$bound eq "max" ? "limit" : "at least"}]
  puts [format "%s %s: %.1f %s, %s %.1f (%s)" [expr {$missed ? "FAIL" : "PASS"}] $name $value $unit $words $limit $detail]
  if {$missed} {
    incr ::failures
  }
}

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::env(STAGE_SCENES) [list func_25g:$corner func_12g5:$corner scan_shift:$corner]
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
# source: the late (max) or early (min) arrival of that source edge. Both
# transitions at the pin are searched, because a few rate-clock registers
# see scan_clk inverted in shift.
proc arrival {pin scene clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [[sta::find_clock $clock] time $edge]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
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
  }
  return $found
}

# Sinks of a clock: register clock pins, and SRAM clock pins for core_clk
# Each sink is marked for the register mean, the reference of the command's
# port budgets and port-register window. SRAM clock pins and clock gates are
# left out of that mean, as the command counts registers alone.
proc clock_sinks {clock} {
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set register [expr {![string match ICG* $cell] && ![[[ord::get_db] findMaster $cell] isBlock]}]
      lappend sinks $pin $edge $register
    }
  }
  if {$clock eq "core_clk"} {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/clk] rise 0
      }
    }
  }
  return $sinks
}

foreach mode {func_25g func_12g5 scan_shift} {
  set scene ${mode}_$corner
  set_mode $mode
  sta::set_cmd_scene [sta::find_scene $scene]
  set clock [expr {$mode eq "scan_shift" ? "scan_clk" : "core_clk"}]
  if {[get_clocks -quiet $clock] eq "" || ![[sta::find_clock $clock] is_propagated]} {
    figure "$mode $corner $clock" "" 0 ps "no propagated $clock"
    continue
  }

  set late {}
  set middle {}
  set registers {}
  set unmeasured {}
  foreach {pin edge register} [clock_sinks $clock] {
    set name [get_full_name $pin]
    set max [arrival $pin $scene $clock $edge max]
    set min [arrival $pin $scene $clock $edge min]
    if {$max eq "" || $min eq ""} {
      lappend unmeasured $name
      continue
    }
    dict set late $name $max
    dict set middle $name [expr {($max + $min) / 2.0}]
    if {$register} {
      lappend registers [dict get $middle $name]
    }
  }
  if {[llength $unmeasured]} {
    figure "$mode $corner $clock sinks" "" 0 ps \
      "[llength $unmeasured] sinks without a $clock arrival, e.g. [lrange $unmeasured 0 2]"
  }
  if {![llength $registers]} {
    figure "$mode $corner $clock register mean" "" 0 ps "no registers"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set reference_text [format "mean %.1f ps over %d %s registers" $mean [llength $registers] $clock]

  # Forwarded clocks after the register mean
  # Each pin is taken midway between its early and late arrival, like the
  # registers. In the functional modes the pin carries its own generated
  # clock, whose arrival there is core_clk's.
  foreach port {mac_clk ldpc_clk} {
    set port_clock [expr {$mode eq "scan_shift" ? "scan_clk" : $port}]
    set pin [sta::find_pin $port]
    set max [arrival $pin $scene $port_clock rise max]
    set min [arrival $pin $scene $port_clock rise min]
    if {$max eq "" || $min eq ""} {
      figure "$mode $corner $port after the register mean" "" 0 ps "no $port_clock arrival at the pin"
      continue
    }
    set time [expr {($max + $min) / 2.0}]
    figure "$mode $corner $port after the register mean" [expr {$time - $mean}] $limit_forwarded ps \
      [format "pin %.1f ps, %s" $time $reference_text] min
  }
  if {$mode eq "scan_shift"} continue

  # Insertion and skew, from the late arrivals
  set order [lsort -real -stride 2 -index 1 $late]
  lassign [lrange $order 0 1] first_pin first_time
  lassign [lrange $order end-1 end] last_pin last_time
  figure "$mode $corner core_clk insertion" $last_time $limit_insertion ps \
    "[dict size $late] sinks, latest $last_pin"
  figure "$mode $corner core_clk skew" [expr {$last_time - $first_time}] $limit_skew ps \
    [format "earliest %s at %.1f ps" $first_pin $first_time]

  # Port registers about the register mean
  set groups [dict create \
    phy [get_fanout -flat -from [get_ports phy_data*] -endpoints_only -only_cells] \
    mac [concat \
      [get_fanout -flat -from [get_ports {mac_tb_sync mac_desc_valid mac_desc_data*}] -endpoints_only -only_cells] \
      [get_fanin -flat -to [get_ports {mac_desc_ready mac_stat_*}] -startpoints_only -only_cells]] \
    ldpc [get_fanin -flat -to [get_ports {ldpc_data* ldpc_valid ldpc_cw_start ldpc_tag*}] -startpoints_only -only_cells]]
  dict for {group cells} $groups {
    set count 0
    set worst ""
    set worst_pin ""
    foreach cell $cells {
      foreach pin [get_pins -quiet -of_objects $cell -filter is_clock] {
        set name [get_full_name $pin]
        if {![dict exists $middle $name]} continue
        incr count
        set offset [expr {[dict get $middle $name] - $mean}]
        if {$worst eq "" || abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $name
        }
      }
    }
    if {!$count} {
      figure "$mode $corner $group port registers from the register mean" "" 0 ps "none found on core_clk"
      continue
    }
    figure "$mode $corner $group port registers from the register mean" [expr {abs($worst)}] $limit_offset ps \
      [format "%d registers, farthest %s at %+.1f ps, %s" $count $worst_pin $worst $reference_text]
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
