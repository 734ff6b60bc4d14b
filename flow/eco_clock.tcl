# Clock trim of the timing ECO (sourced by flow/eco_repair.tcl with ECO_CHECKS clock)
#
# The tree stage sets its delay buffers and leaves on the placement estimate.
# Here the routed tree is timed on extracted parasitics in the session's one
# scene (func_25g at the slow corner, where the insertion target binds), and
# every core_clk sink later than ECO_CLOCK_INSERTION_PS is brought back:
# - a gate with delay buffers ahead of its clock pin loses the ones nearest
#   the pin, as many as its latest sink is over the target, each counted at
#   its own delay here, but never so many that one of its port registers
#   comes more than 15 ps ahead of the register mean (the window's target at
#   the tree stage; sign-off allows 25);
# - in a gate without delay buffers, a leaf buffer with a sink over the target
#   moves to the branch buffer of its gate nearest to it, when that is
#   another branch.
# The nets whose pins change are routed again by the session, like any
# repair's. The tree's nets and buffers are held (dont_touch) and are held
# again after the edit.

set clock_target $::env(ECO_CLOCK_INSERTION_PS)
set clock_scene [lindex $scenes 0]

proc clock_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} {
    return ""
  }
  return [expr {double($time)}]
}

# Clock pins of registers and macros under a net, through buffers
proc clock_sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        set output [$load getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Port registers, as the tree stage finds them
set clock_port_registers [dict create]
foreach cell [get_cells [concat \
    [get_fanout -flat -from [get_ports phy_data*] -endpoints_only -only_cells] \
    [get_fanout -flat -from [get_ports {mac_tb_sync mac_desc_valid mac_desc_data*}] -endpoints_only -only_cells] \
    [get_fanin -flat -to [get_ports {mac_desc_ready mac_stat_*}] -startpoints_only -only_cells] \
    [get_fanin -flat -to [get_ports {ldpc_data* ldpc_valid ldpc_cw_start ldpc_tag*}] -startpoints_only -only_cells]]] {
  dict set clock_port_registers [get_full_name $cell] 1
}

# Root gates and the ungated tap, with their sinks
set clock_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.u_gate_[a-z]+\.u_cell(_region_\d+)?$} [$inst getName]] ||
      [$inst getName] eq "clock_ungated_tap"} {
    lappend clock_gates $inst
  }
}
if {![llength $clock_gates]} {
  error "eco: no root gates of the core_clk tree"
}
sta::worst_slack_cmd max
set register_sum 0.0
set register_count 0
set gate_sinks [dict create]
foreach gate $clock_gates {
  set list {}
  foreach iterm [clock_sinks_below [[$gate getFirstOutput] getNet]] {
    set time [clock_arrival $iterm]
    if {$time eq ""} continue
    lappend list [list $iterm $time]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set register_sum [expr {$register_sum + $time}]
      incr register_count
    }
  }
  dict set gate_sinks $gate $list
}
if {!$register_count} {
  error "eco: no core_clk register timed in $clock_scene"
}
set register_mean [expr {$register_sum / $register_count}]
set latest 0.0
foreach gate $clock_gates {
  foreach item [dict get $gate_sinks $gate] {
    set latest [expr {max($latest, [lindex $item 1])}]
  }
}
lappend lines [format "clock trim in %s: latest sink %.1f ps, register mean %.1f ps, target %.1f ps" \
  $clock_scene $latest $register_mean $clock_target]

proc hold_off {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}
proc hold_on {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

set trimmed 0
set moved 0
foreach gate $clock_gates {
  set items [dict get $gate_sinks $gate]
  if {![llength $items]} continue
  set gate_latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
  if {$gate_latest <= $clock_target} continue
  set clock_iterm [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [$gate findITerm A]}]

  # Delay buffers ahead of the gate, nearest first
  set pads {}
  set net [$clock_iterm getNet]
  while {[$net getFirstOutput] ne "NULL" && [string match clock_pad_* [[[$net getFirstOutput] getInst] getName]]} {
    set pad [[$net getFirstOutput] getInst]
    lappend pads $pad
    set net [[$pad findITerm A] getNet]
  }

  if {[llength $pads]} {
    # Earliest port register of the gate
    set port_earliest ""
    foreach item $items {
      lassign $item iterm time
      if {[dict exists $clock_port_registers [[$iterm getInst] getName]]} {
        set port_earliest [expr {$port_earliest eq "" ? $time : min($port_earliest, $time)}]
      }
    }
    set over [expr {$gate_latest - $clock_target}]
    set gain 0.0
    set remove {}
    foreach pad $pads {
      if {$gain >= $over} break
      set step [expr {[clock_arrival [$pad findITerm Y]] - [clock_arrival [$pad findITerm A]]}]
      if {$port_earliest ne "" && $port_earliest - $gain - $step < $register_mean - 15.0} break
      set gain [expr {$gain + $step}]
      lappend remove $pad
    }
    foreach pad $remove {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      hold_off [list $input $output $pad]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      hold_on [list $input]
      incr trimmed
    }
    lappend lines [format "clock trim: %s latest %.1f ps, %d of its %d delay buffers removed (%.1f ps)%s" \
      [$gate getName] $gate_latest [llength $remove] [llength $pads] $gain \
      [expr {$port_earliest ne "" ? [format ", port registers from %+.1f ps about the mean" [expr {$port_earliest - $register_mean}]] : ""}]]
    continue
  }

  # Leaves over the target, to the nearest branch of the gate
  set branches {}
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend branches [$iterm getInst]
    }
  }
  set late_leaves [dict create]
  foreach item $items {
    lassign $item iterm time
    if {$time <= $clock_target} continue
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clock_leaf_* [$leaf getName]]} {
      dict set late_leaves $leaf [expr {[dict exists $late_leaves $leaf] ? max([dict get $late_leaves $leaf], $time) : $time}]
    }
  }
  dict for {leaf time} $late_leaves {
    lassign [clock_center $leaf] lx ly
    set current [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set best $current
    lassign [clock_center $current] bx by
    set best_distance [expr {abs($bx - $lx) + abs($by - $ly)}]
    set current_distance $best_distance
    foreach branch $branches {
      lassign [clock_center $branch] bx by
      set distance [expr {abs($bx - $lx) + abs($by - $ly)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best eq $current} {
      lappend lines [format "clock trim: %s latest %.1f ps under %s, already on its nearest branch %s" \
        [$leaf getName] $time [$gate getName] [$current getName]]
      continue
    }
    set old_net [[$leaf findITerm A] getNet]
    set new_net [[$best findITerm Y] getNet]
    hold_off [list $old_net $new_net $leaf]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $new_net
    hold_on [list $old_net $new_net $leaf]
    lappend lines [format "clock trim: %s latest %.1f ps under %s moved from %s (%.1f um) to %s (%.1f um)" \
      [$leaf getName] $time [$gate getName] [$current getName] $current_distance [$best getName] $best_distance]
    incr moved
  }
}
lappend lines "clock trim: $trimmed delay buffers removed, $moved leaves moved"
