# Clock trees of bsync (openroad flow/cts.tcl)

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/cts
file mkdir $out
set start [clock seconds]

read_db $::env(BUILD_DIR)/place/$top.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 0
set ::env(STAGE_SCENES) func_25g:slow
source [file dirname [info script]]/scenes.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "cts: no cell $name"
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock head
# Every cell between the rate-clock pins and the first nets that reach
# registers goes beside the pins: the side gates, the combining gate, the
# scan side gate that also feeds it, and the test muxes of the rate-side
# registers. The pins' nets then stay a few microns long. The gates take
# SLVT cells of their own size, which keeps the pairing of rise and fall
# delays that sets core_clk's duty cycle.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
        ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Clock pin buffers
# Sign-off wants a buffer between each input pin and its logic, and
# buffer_ports passes over clock inputs. Unbuffered, the scan_clk pin drove
# the test muxes across the die with 0.5 ns slews.
foreach port {rx_clk25 rx_clk12 scan_clk} {
  set bterm [$block findBTerm $port]
  set pin_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [master BUFx12f_ASAP7_75t_SL] clock_pin_buffer_$port]
  set net [odb::dbNet_create $block clock_pin_net_$port]
  foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
    [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

set head {}
set pending {}
foreach port {rx_clk25 rx_clk12} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $head} continue
    lappend head $inst
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && ![drives_registers [$output getNet]]} {
      lappend pending [$output getNet]
    }
  }
}
# The mux output is the pin on which the constraints create core_clk, and
# every cell between it and the pin buffers joins the head, whatever the
# cells of the mux are. A net that fans out wider than the mux's own (the
# scan_mode pin's buffer) ends the trace.
set core_clk_pin [$block findITerm [get_full_name [get_property [get_clocks core_clk] sources]]]
set combine [$core_clk_pin getInst]
set core_clk_net [$core_clk_pin getNet]
set mux_cells {}
set pending [list [list $combine 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] inst depth
  set pending [lrange $pending 1 end]
  if {$inst in $mux_cells} continue
  lappend mux_cells $inst
  if {$inst ni $head} {
    lappend head $inst
  }
  if {[string match clock_pin_buffer_* [$inst getName]] || $depth >= 4} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {([[$driver getMaster] isSequential] && ![string match ICG* [[$driver getMaster] getName]]) ||
        [string match TIE* [[$driver getMaster] getName]] || [llength [[$iterm getNet] getITerms]] > 5} continue
    lappend pending [list $driver [expr {$depth + 1}]]
  }
}

# Mux synchronizers
# The last stage of each side's synchronizer opens its side gate half a
# cycle after its falling edge, so these flops, the stages before them and
# the gates between them and the side gates join the head. Once the tree is
# built they take a clock net of their own from the head: through the tree
# they saw its whole insertion delay, which the half cycle can't carry.
proc fanin_cells {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || $depth == 0} {
    return $found
  }
  set inst [[$net getFirstOutput] getInst]
  lappend found $inst
  if {![[$inst getMaster] isSequential]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} {
        lappend found {*}[fanin_cells $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set sync_flops {}
set sync_gates {}
set cone_gates {}
foreach side $mux_cells {
  if {[string match clock_pin_buffer_* [$side getName]]} continue
  foreach input [$side getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" ||
        [[[$input getNet] getFirstOutput] getInst] in $mux_cells} continue
    foreach inst [fanin_cells $input 3] {
      if {[[$inst getMaster] isSequential]} {
        if {$inst ni $sync_flops} {
          lappend sync_flops $inst
        }
      } elseif {$inst ni $sync_gates && $inst ni $head} {
        lappend cone_gates $inst
      }
    }
  }
}

# Only the gates that a synchronizer flop drives, directly or through
# another such gate, join the head: the scan_mode pin's buffer stays put.
proc driven_by {inst sources} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} continue
    if {[[[$input getNet] getFirstOutput] getInst] in $sources} {
      return 1
    }
  }
  return 0
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $cone_gates {
    if {$inst ni $sync_gates && [driven_by $inst [concat $sync_flops $sync_gates]]} {
      lappend sync_gates $inst
      set changed 1
    }
  }
}
foreach flop $sync_flops {
  foreach input [$flop getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getName] ne "D"} continue
    foreach inst [fanin_cells $input 1] {
      if {[[$inst getMaster] isSequential] && $inst ni $sync_flops} {
        lappend sync_flops $inst
      }
    }
  }
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "cts: no clock pin on [$inst getName]"
}

foreach flop $sync_flops {
  set output [[[clock_iterm $flop] getNet] getFirstOutput]
  if {$output ne "NULL" && [$output getInst] ni $head && [llength [[$output getInst] getITerms]] <= 4} {
    lappend sync_gates [$output getInst]
  }
}
lappend head {*}$sync_gates {*}$sync_flops

set pin_box [[$block findBTerm rx_clk25] getBBox]
set head_x [expr {[um [[$block getCoreArea] xMin]] + 1.0}]
set head_y [um [$pin_box yMin]]
set offset 0.0
set head_report {}
foreach inst $head {
  set name [[$inst getMaster] getName]
  if {$inst in $mux_cells && ([string match ICG* $name] || ![[$inst getMaster] isSequential]) &&
      ![string match *_SL $name]} {
    $inst swapMaster [master [regsub {_ASAP7_75t_[A-Z]+$} $name {}]_ASAP7_75t_SL]
  }
  $inst setLocation [dbu [expr {$head_x + $offset}]] [dbu $head_y]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [um [[$inst getMaster] getWidth]] + 0.2}]
  lappend head_report "[$inst getName] [[$inst getMaster] getName]"
}

# scan_en of the head's falling-edge scan flops
# A falling-edge scan flop takes scan_en half a shift cycle after its launch,
# and one that joins the head is left far from its scan_en branch. It gets a
# buffer of its own beside it, fed from the port buffer.
set scan_en_port_net [[$block findBTerm scan_en] getNet]
if {[llength [$scan_en_port_net getITerms]] != 1} {
  error "cts: scan_en should have one port buffer"
}
set scan_en_trunk [[[[lindex [$scan_en_port_net getITerms] 0] getInst] findITerm Y] getNet]
set head_enables 0
foreach flop $sync_flops {
  set enable [$flop findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || ![string match SDFL* [[$flop getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block [master BUFx12f_ASAP7_75t_L] scan_en_head_$head_enables]
  set net [odb::dbNet_create $block scan_en_head_net_$head_enables]
  [$buffer findITerm A] connect $scan_en_trunk
  [$buffer findITerm Y] connect $net
  $enable disconnect
  $enable connect $net
  $buffer setLocation [dbu [expr {$head_x + $offset}]] [dbu $head_y]
  $buffer setPlacementStatus PLACED
  set offset [expr {$offset + [um [[$buffer getMaster] getWidth]] + 0.2}]
  lappend head_report "[$buffer getName] [[$buffer getMaster] getName]"
  incr head_enables
}

# Far inputs of the head
set head_cells $head
source [file dirname [info script]]/clock_side_nets.tcl
lappend head_report {*}$head_input_report

# core_clk distribution
# Each unit's registers get a root gate per region, placed at the region's
# centre, with at most two buffer levels (branch and leaf) under it. A spine
# of two buffers runs east from the mux, and each gate takes its clock from
# the spine net that passes nearest. One gate over a unit's whole width put
# four levels and a leaf under the input gate (188 ps on release 1.0).
set root_gate_cell ICGx8DC_ASAP7_75t_SL
set tree_buffer_cell BUFx24_ASAP7_75t_SL

proc is_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[[$iterm getMTerm] getName] eq "clk"}]
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc extent {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Points cut into groups of nearly equal count across the longer side
proc partition {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  lassign [extent $points] dx dy
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $parts))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [partition [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Groups of at most size points, each within reach (half perimeter, um)
proc clusters {points size reach} {
  set pending [partition $points [expr {int(ceil(double([llength $points]) / $size))}]]
  set found {}
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [extent $group] dx dy
    if {$dx + $dy > $reach && [llength $group] > 1} {
      lappend pending {*}[partition $group 2]
    } else {
      lappend found $group
    }
  }
  return $found
}

proc place_at {inst x y} {
  $inst setLocation [dbu [expr {$x - [um [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Regions
# Units of more than 1,000 sinks are cut into regions. A gap of more than
# 12 um across the width (a bank between two channels) starts a new region,
# a region of fewer than 30 sinks joins its nearer neighbour, and a region
# wider than 120 um is halved at its median.
proc regions {points} {
  set groups {}
  set group {}
  set last ""
  foreach point [lsort -real -index 1 $points] {
    if {[llength $group] && [lindex $point 1] - $last > 12.0} {
      lappend groups $group
      set group {}
    }
    lappend group $point
    set last [lindex $point 1]
  }
  lappend groups $group
  while {[llength $groups] > 1} {
    set small -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] < 30} {
        set small $index
        break
      }
    }
    if {$small < 0} break
    if {$small == 0} {
      set other 1
    } elseif {$small == [llength $groups] - 1} {
      set other [expr {$small - 1}]
    } else {
      set left_gap [expr {[lindex $groups $small 0 1] - [lindex $groups $small-1 end 1]}]
      set right_gap [expr {[lindex $groups $small+1 0 1] - [lindex $groups $small end 1]}]
      set other [expr {$left_gap <= $right_gap ? $small - 1 : $small + 1}]
    }
    set first [expr {min($small, $other)}]
    set merged [concat [lindex $groups $first] [lindex $groups $first+1]]
    set groups [lreplace $groups $first $first+1 $merged]
  }
  set found {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[lindex $group end 1] - [lindex $group 0 1] > 120.0 && [llength $group] >= 60} {
      set half [expr {[llength $group] / 2}]
      lappend groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    } else {
      lappend found $group
    }
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $found]
}

# Root gates and the ungated tap
set root_gates {}
set ungated_sinks {}
foreach iterm [$core_clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    lappend root_gates $inst
  } elseif {[is_sink $iterm]} {
    lappend ungated_sinks $iterm
  }
}
set ungated_tap [odb::dbInst_create $block [master $tree_buffer_cell] clock_ungated_tap]
set ungated_net [odb::dbNet_create $block clock_ungated]
[$ungated_tap findITerm A] connect $core_clk_net
[$ungated_tap findITerm Y] connect $ungated_net
foreach iterm $ungated_sinks {
  $iterm disconnect
  $iterm connect $ungated_net
}

# Branch and leaf levels under each region's gate
# Registers go to leaves of at most 30 within 40 um, each SRAM clock pin
# (25 fF) to a leaf of its own, and leaves to branches of at most 12 within
# 80 um. The gate stands at the centre of its branch buffers.
set leaf_count 0
set branch_count 0
set tree_drivers {}
set core_tree_nets [list $ungated_net]
set region_report {}
foreach gate [concat $root_gates [list $ungated_tap]] {
  set gate_net [[$gate getFirstOutput] getNet]
  set points {}
  foreach iterm [$gate_net getITerms] {
    if {[is_sink $iterm]} {
      lappend points [pin_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      error "cts: [$gate getName] drives [[$iterm getInst] getName], which is no clock sink"
    }
  }
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster [master $root_gate_cell]
  }
  set region_index 0
  set parts [expr {[llength $points] > 1000 ? [regions $points] : [list $points]}]
  foreach region $parts {
    if {$region_index} {
      set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region_$region_index]
      set net [odb::dbNet_create $block clock_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_region_$region_index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$driver getFirstOutput] connect $net
      lappend core_tree_nets $net
    } else {
      set driver $gate
      set net $gate_net
      lappend core_tree_nets $net
    }
    set registers {}
    set leaf_groups {}
    foreach point $region {
      if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
        lappend leaf_groups [list $point]
      } else {
        lappend registers $point
      }
    }
    set leaf_groups [concat [clusters $registers 30 40.0] $leaf_groups]
    set leaf_points {}
    foreach group $leaf_groups {
      set leaf [odb::dbInst_create $block [master $tree_buffer_cell] clock_leaf_$leaf_count]
      set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_count]
      [$leaf findITerm Y] connect $leaf_net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $leaf_net
      }
      lassign [centroid $group] x y
      place_at $leaf $x $y
      lappend leaf_points [list $leaf $x $y]
      lappend core_tree_nets $leaf_net
      incr leaf_count
    }
    set branch_points {}
    foreach group [clusters $leaf_points 12 80.0] {
      set branch [odb::dbInst_create $block [master $tree_buffer_cell] clock_branch_$branch_count]
      set branch_net [odb::dbNet_create $block clock_branch_net_$branch_count]
      [$branch findITerm Y] connect $branch_net
      [$branch findITerm A] connect $net
      foreach point $group {
        [[lindex $point 0] findITerm A] connect $branch_net
      }
      lassign [centroid $group] x y
      place_at $branch $x $y
      lappend branch_points [list $branch $x $y]
      lappend core_tree_nets $branch_net
      incr branch_count
    }
    lassign [centroid $branch_points] x y
    place_at $driver $x $y
    lappend tree_drivers $driver
    lassign [extent $region] dx dy
    lappend region_report [format "region %s: %d sinks over %.0f by %.0f um, %d leaves, %d branches centred at (%.1f, %.1f)" \
      [$driver getName] [llength $region] $dx $dy [llength $leaf_points] [llength $branch_points] $x $y]
    incr region_index
  }
}

# Spine
# Buffers in series east from the mux, evenly spaced up to the farthest
# gate, and each gate's tap on the net of the stage whose span holds it.
# Gates to the west come a stage early, and carry delay ahead of them only
# where a target below asks for it. Three stages read 2 ps faster than two
# at the tree stage and 5 to 10 ps slower at the global route, so two stay.
set spine_stages 2
set far_east 0.0
foreach driver $tree_drivers {
  set far_east [expr {max($far_east, [lindex [center $driver] 0])}]
}
foreach iterm [$core_clk_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] in $tree_drivers} {
    $iterm disconnect
  }
}
lassign [center $combine] spine_start spine_y
set spine_step [expr {($far_east - $spine_start) / $spine_stages}]
set spine_nets {}
set upstream $core_clk_net
set spine_report {}
for {set stage 0} {$stage < $spine_stages} {incr stage} {
  set buffer [odb::dbInst_create $block [master $tree_buffer_cell] clock_spine_$stage]
  set net [odb::dbNet_create $block clock_spine_net_$stage]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  if {$stage} {
    place_at $buffer [expr {$spine_start + $stage * $spine_step}] $spine_y
  } else {
    $buffer setLocation [dbu [expr {$spine_start + 1.0}]] [dbu [expr {$spine_y - 0.27}]]
    $buffer setPlacementStatus PLACED
    lappend head $buffer
  }
  lappend spine_nets $net
  lappend spine_report [format "spine stage %d at %.1f um" $stage [lindex [center $buffer] 0]]
  set upstream $net
}
lappend spine_report [format "farthest gate at %.1f um" $far_east]

# Gate taps
# Each gate takes its clock through a buffer on the spine's row, level with
# the gate, which drives the wire to it. An ICGx8DC's clock pin is 5.9 fF:
# with sixteen gates on the spine's two nets, and their wires, the estimate
# put 150 to 300 ps of wire delay on them.
set tap_count 0
foreach driver $tree_drivers {
  set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
  lassign [center $driver] x y
  set stage [expr {max(0, min($spine_stages - 1, int(floor(($x - $spine_start) / $spine_step))))}]
  set spine_net [lindex $spine_nets $stage]
  set tap [odb::dbInst_create $block [master BUFx8_ASAP7_75t_SL] clock_tap_$tap_count]
  set tap_net [odb::dbNet_create $block clock_tap_net_$tap_count]
  [$tap findITerm A] connect $spine_net
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  place_at $tap $x $spine_y
  lappend core_tree_nets $tap_net
  lappend spine_report "[$driver getName] on [$spine_net getName]"
  incr tap_count
}
lappend core_tree_nets {*}$spine_nets

# Forwarded clocks
# mac_clk and ldpc_clk leave the ungated tree at leaf level: the RTL's own
# buffer of each (u_clocks.u_mac_clk, u_clocks.u_ldpc_clk) takes its input
# from the nearest branch net of that tree and moves beside that branch's
# buffer, and drives the wire to the port buffer at the pin.
set forward_buffers {}
foreach port {mac_clk ldpc_clk} {
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set buffer [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  if {[$input getNet] ne $core_clk_net} {
    error "cts: $port's buffer [$buffer getName] is not on core_clk"
  }
  lassign [center $port_buffer] x y
  set best ""
  set best_distance 1e9
  foreach driver $tree_drivers {
    if {![string match clock_ungated_tap* [$driver getName]]} continue
    foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center [$iterm getInst]] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [[[$iterm getInst] getFirstOutput] getNet]
        set best_location [list $bx $by]
      }
    }
  }
  $input disconnect
  $input connect $best
  $buffer swapMaster [master BUFx12f_ASAP7_75t_SL]
  place_at $buffer {*}$best_location
  $port_buffer swapMaster [master BUFx4_ASAP7_75t_SL]
  lappend forward_buffers $port_buffer
  lappend spine_report "$port from [$best getName] through [$buffer getName] and [$port_buffer getName], [format %.1f $best_distance] um"
}
detailed_placement
check_placement

# The tree builder moves a tree's driver toward its sinks unless it is fixed
set core_tree_cells {}
foreach net $core_tree_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend core_tree_cells [$driver getInst]
  }
}
foreach inst [concat $head $core_tree_cells] {
  $inst setPlacementStatus FIRM
}

# Head drivers
# The test muxes of the rate-side registers are logic cells of the smallest
# size, and one of them drove its tree's first buffer 60 um away with 240 ps
# of slew. Each head cell outside the mux that drives a register's clock net
# gets a buffer beside it, which the builder takes as its tree's root.
set head_drivers {}
foreach inst $head {
  set output [$inst getFirstOutput]
  if {$inst in $mux_cells || [regexp {^(BUF|INV)} [[$inst getMaster] getName]] ||
      [[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL" ||
      ![drives_registers [$output getNet]]} continue
  set net [$output getNet]
  set buffer [odb::dbInst_create $block [master BUFx12f_ASAP7_75t_SL] clock_head_driver_[llength $head_drivers]]
  set tree_net [odb::dbNet_create $block clock_head_net_[llength $head_drivers]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tree_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree_net
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend head_drivers $buffer
}
detailed_placement
foreach inst $head_drivers {
  $inst setPlacementStatus FIRM
}

# Tree
# The builder gets every other net that reaches a register clock pin: the
# rate-side registers' nets in the head, the mux synchronizers and aclk. Left
# to find the nets itself from the clocks, it balances the rate-clock pins'
# nets against everything behind the mux, and strings delay buffers ahead of
# the side gates. The platform's clock wire estimate (51 ohm/um) is far above
# the upper layers that the trees are routed on, and would size them for it.
set built [dict create]
foreach net $core_tree_nets {
  dict set built $net 1
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $built $net] && [drives_registers $net]} {
    lappend tree_nets [$net getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 40 \
  -apply_ndr none \
  -no_obstruction_aware
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene [lindex $scenes 0]]
set_propagated_clock [all_clocks]

# Mux synchronizers off the tree
# Each flop's clock is traced back through the tree's buffers and inverters
# to the first other cell (the test mux) or the pin buffer, and the flop is moved to
# a new net driven from there by a buffer or an inverter of the same
# polarity, placed in the head.
set sync_index 0
set sync_report {}
foreach flop $sync_flops {
  set pin [clock_iterm $flop]
  set net [$pin getNet]
  set inversions 0
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [string match clock_pin_buffer_* [$driver getName]]} break
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  set cell [expr {$inversions % 2 ? "INVx3_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  set driver [odb::dbInst_create $block [master $cell] clock_mux_sync_$sync_index]
  set own_net [odb::dbNet_create $block clock_mux_sync_net_$sync_index]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $own_net
  $pin disconnect
  $pin connect $own_net
  lassign [center $flop] x y
  $driver setLocation [dbu $x] [dbu [expr {$y - 0.27}]]
  $driver setPlacementStatus PLACED
  lappend sync_report "[$flop getName] on [$own_net getName] from [$net getName] ($cell)"
  incr sync_index
}
detailed_placement
estimate_parasitics -placement

# Head sinks' slew
# A leaf of the synchronizers' trees may join sinks across the die: one left
# 75 ps at a reset flop's clock pin against the limit of 60 ps. A register
# of the head's trees whose clock slew here is over 45 ps, which leaves room
# for routing, gets a buffer of its own beside it.
set head_nets {}
set pending {}
foreach port {rx_clk25 rx_clk12 scan_clk} {
  lappend pending [$block findNet clock_pin_net_$port]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $head_nets} continue
  lappend head_nets $net
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || $load in $mux_cells || [[$load getMaster] isSequential] ||
        ($load ni $head && ![regexp {^(BUF|INV)} [[$load getMaster] getName]]) ||
        [$load getFirstOutput] eq "NULL" || [[$load getFirstOutput] getNet] eq "NULL"} continue
    lappend pending [[$load getFirstOutput] getNet]
  }
}
sta::worst_slack_cmd max
set sink_buffers 0
foreach net $head_nets {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$load getMaster] isSequential] ||
        [[$iterm getMTerm] getSigType] ne "CLOCK" ||
        [get_property [get_pins [$iterm getName]] slew_max] <= 45.0} continue
    set buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_SL] clock_head_sink_$sink_buffers]
    set own_net [odb::dbNet_create $block clock_head_sink_net_$sink_buffers]
    $iterm disconnect
    $iterm connect $own_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own_net
    lassign [center $load] x y
    $buffer setLocation [dbu $x] [dbu [expr {$y - 0.27}]]
    $buffer setPlacementStatus PLACED
    lappend sync_report "[$load getName] on [$own_net getName] from [$net getName] (BUFx4_ASAP7_75t_SL)"
    incr sink_buffers
  }
}
detailed_placement
estimate_parasitics -placement

# Leaf splits
# A leaf of the builder may stretch along a bank channel: one of the input
# branch drove 31 registers over 110 um with up to 82 ps of slew here, and
# 71 ps at the typical corner after routing, against 60 ps. A leaf whose
# registers see more than 50 ps gets a second buffer from the same net, and
# each buffer takes the half of the registers on its side, at their centre.
sta::worst_slack_cmd max
set leaf_splits 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend sinks [list $iterm {*}[center [$iterm getInst]]]
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  if {$worst <= 50.0 || [llength $sinks] < 4} continue
  set leaf [$driver getInst]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_leaf_split_$leaf_splits]
  set half_net [odb::dbNet_create $block clock_leaf_split_net_$leaf_splits]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $half_net
  foreach {inst group} [list $leaf [lrange $sorted 0 [expr {$half - 1}]] $buffer [lrange $sorted $half end]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink iterm x y
      if {$inst eq $buffer} {
        $iterm disconnect
        $iterm connect $half_net
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [dbu [expr {$sum_x / [llength $group]}]] [dbu [expr {$sum_y / [llength $group]}]]
    $inst setPlacementStatus PLACED
  }
  incr leaf_splits
}
detailed_placement
estimate_parasitics -placement

# Late core_clk arrival at a pin in the first scene, in ps
proc late_arrival {pin} {
  set scene [lindex $::scenes 0]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene \\S+ core_clk \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Registers behind a branch's root pin, through the clock buffers
proc branch_sinks {inst} {
  set sinks {}
  set pending [list [[$inst getFirstOutput] getNet]]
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
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}


# Registers that drive an SRAM's inputs
proc channel_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pending [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
      set next {}
      foreach net $pending {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } else {
          set inputs {}
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend inputs [$input getNet]
            }
          }
          if {[llength $inputs] == 1} {
            lappend next [lindex $inputs 0]
          }
        }
      }
      set pending $next
    }
  }
  return [lsort -unique $found]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Delay where a target asks for it
# A gate gets delay buffers ahead of its clock pin only where a target needs
# them, never on the latest sink's path, and never past that sink:
# - skew: no sink more than 75 ps ahead of the latest here, in whole buffers
#   to the nearest. The estimate here takes the wire slower than the global
#   route does, and the unpadded east gates gained 50 ps on it against 38 ps
#   for the padded west ones: padded to 60 ps, the padded sinks were latest
#   at the global route, 15 ps after the unpadded ones, with 68 ps of skew;
# - port registers: each phy, mac and ldpc port register at most 15 ps ahead
#   of the mean over all core_clk registers (25 ps at sign-off);
# - forwarded clocks: each port buffer's output at least 40 ps after that mean
#   here. Sign-off wants 18 ps at every corner (8 ps of hold uncertainty and
#   10 ps of margin). This estimate is at the slow corner, and a lead made of
#   delay cells shrinks with them at the fast one: release 1.1's mac_clk read
#   +29.4 ps here (one delay buffer) and +17.1 ps extracted at the fast corner,
#   where a delay buffer gives about 11 ps against 18. At 40 ps it gets one
#   more. ldpc_clk read +46.7 ps here and +21.1 ps extracted at the fast corner,
#   its lead being mostly the wire to the east edge, which this estimate takes
#   slower than extraction; it needs none.
set delay_cell [master BUFx2_ASAP7_75t_SL]
set forward_lead 40.0
set delay_step 18.0
set port_registers [get_cells [concat \
  [get_fanout -flat -from [get_ports phy_data*] -endpoints_only -only_cells] \
  [get_fanout -flat -from [get_ports {mac_tb_sync mac_desc_valid mac_desc_data*}] -endpoints_only -only_cells] \
  [get_fanin -flat -to [get_ports {mac_desc_ready mac_stat_*}] -startpoints_only -only_cells] \
  [get_fanin -flat -to [get_ports {ldpc_data* ldpc_valid ldpc_cw_start ldpc_tag*}] -startpoints_only -only_cells]]]
set port_names {}
foreach cell $port_registers {
  dict set port_names [string map {\\ {}} [get_full_name $cell]] 1
}

proc add_delay {pin steps} {
  set inst [$pin getInst]
  for {set step 0} {$step < $steps} {incr step} {
    set upstream [$pin getNet]
    set pad [odb::dbInst_create $::block $::delay_cell clock_pad_$::pads]
    set net [odb::dbNet_create $::block clock_pad_net_$::pads]
    $pin disconnect
    $pin connect $net
    [$pad findITerm A] connect $upstream
    [$pad findITerm Y] connect $net
    set box [$inst getBBox]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    lappend ::core_tree_nets $net
    lappend ::core_tree_cells $pad
    incr ::pads
  }
}

proc driver_pin {driver} {
  return [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
}

set pads 0
set delay_report {}
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  set times [dict create]
  set latest 0.0
  set latest_driver ""
  set sum 0.0
  set count 0
  foreach driver $tree_drivers {
    set list {}
    foreach name [branch_sinks $driver] {
      set time [late_arrival [get_pins $name]]
      if {$time eq ""} continue
      lappend list [list $name $time]
      if {$time > $latest} {
        set latest $time
        set latest_driver $driver
      }
      if {![string match */clk $name]} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    dict set times $driver $list
  }
  set mean [expr {$sum / $count}]
  if {!$round} {
    foreach driver $tree_drivers {
      set arrivals [lmap item [dict get $times $driver] {lindex $item 1}]
      lappend delay_report [format "before delay: %s clock pin %.1f ps, sinks %.1f to %.1f ps" [$driver getName] \
        [late_arrival [get_pins [$driver getName]/[[[driver_pin $driver] getMTerm] getName]]] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  set changed 0
  foreach driver $tree_drivers {
    if {$driver eq $latest_driver} continue
    set arrivals [lmap item [dict get $times $driver] {lindex $item 1}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set room [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    set need [expr {$latest - 75.0 - $earliest}]
    set reason skew
    foreach item [dict get $times $driver] {
      lassign $item name time
      if {[dict exists $port_names [string map {\\ {}} [file dirname $name]]] && $mean - 15.0 - $time > $need} {
        set need [expr {$mean - 15.0 - $time}]
        set reason "port register [file dirname $name]"
      }
    }
    set steps [expr {min(int(round($need / $delay_step)), int(floor(($room - 5.0) / $delay_step)))}]
    if {$steps > 0} {
      add_delay [driver_pin $driver] $steps
      lappend delay_report [format "round %d: %d delay buffers ahead of %s for %s (%.1f ps short, %.1f ps of room)" \
        $round $steps [$driver getName] $reason $need $room]
      set changed 1
    }
  }
  foreach buffer $forward_buffers {
    set time [late_arrival [get_pins [$buffer getName]/Y]]
    set need [expr {$mean + $forward_lead - $time}]
    set steps [expr {int(ceil($need / $delay_step))}]
    if {$steps > 0} {
      add_delay [$buffer findITerm A] $steps
      lappend delay_report [format "round %d: %d delay buffers ahead of %s for its forwarded clock (%.1f ps short)" \
        $round $steps [$buffer getName] $need]
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}

# Figures of the tree as built
sta::worst_slack_cmd max
set earliest 1e9
set latest 0.0
set sum 0.0
set count 0
set port_times {}
foreach driver $tree_drivers {
  set driver_latest 0.0
  foreach name [branch_sinks $driver] {
    set time [late_arrival [get_pins $name]]
    if {$time eq ""} continue
    set earliest [expr {min($earliest, $time)}]
    if {$time > $latest} {
      set latest $time
      set latest_sink $name
    }
    set driver_latest [expr {max($driver_latest, $time)}]
    if {![string match */clk $name]} {
      set sum [expr {$sum + $time}]
      incr count
    }
    if {[dict exists $port_names [string map {\\ {}} [file dirname $name]]]} {
      lappend port_times $time
    }
  }
  lappend delay_report [format "%s: latest %.1f ps" [$driver getName] $driver_latest]
}
set mean [expr {$sum / $count}]
lappend delay_report [format "core_clk sinks: latest %.1f ps (%s), earliest %.1f ps, skew %.1f ps, register mean %.1f ps" \
  $latest $latest_sink $earliest [expr {$latest - $earliest}] $mean]
lappend delay_report [format "port registers: %d, from %.1f to %+.1f ps about the mean" [llength $port_times] \
  [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]]
foreach buffer $forward_buffers {
  lappend delay_report [format "%s output %+.1f ps about the mean" [$buffer getName] \
    [expr {[late_arrival [get_pins [$buffer getName]/Y]] - $mean}]]
}
lappend delay_report "delay buffers $pads"

# SRAM clock lead over the registers that drive its inputs
sta::worst_slack_cmd max
set sram_report {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sum 0.0
  set count 0
  foreach register [channel_registers $inst] {
    set time [late_arrival [get_pins "[$register getName]/[[[clock_pin $register] getMTerm] getName]"]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set sram_time [late_arrival [get_pins "[$inst getName]/clk"]]
  if {$count && $sram_time ne ""} {
    lappend sram_report [format "%s clock %.1f ps, %d channel registers at %.1f ps" \
      [$inst getName] $sram_time $count [expr {$sum / $count}]]
  } else {
    lappend sram_report "[$inst getName] clock $sram_time ps, no channel registers timed"
  }
}


# Spine rule
# The spine's two nets take a wide wire on M7 and double spacing, and the
# global route gives them M6 and M7 alone. M4 to M6 take rectangles only,
# and the router left about 300 jogs of double-width wire on M4 and M5 that
# broke it. M7 has no double width: the kit's width table goes from 32 to
# 160 nm, and the deck refuses 64 nm on a piece shorter than 641 nm. The
# spine takes 160 nm with the 72 nm spacing that the table asks at that width.
create_ndr -name clock_trunk \
  -width {M4 0.024 M5 0.024 M6 0.032 M7 0.160} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.072}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $spine_nets {
  $net setNonDefaultRule $trunk_rule
}
detailed_placement
check_placement

# The tree as built
# Later repair treats the tree's nets as data nets, and once resized and
# rebuffered them by tens of picoseconds, so the nets of the core_clk tree
# and the mux synchronizers' clock nets, and their buffers, are left alone.
# The gates stay free: hold repair may need a buffer at an enable pin, and
# it stops on a pin of a held cell.
set held_nets 0
set pending [list $core_clk_net]
set tree_held {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_held $net
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|INV)} [[$load getMaster] getName]] &&
        [$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
      set output [[$load getFirstOutput] getNet]
      if {$output ni $tree_held && $output ni $pending} {
        lappend pending $output
      }
    }
  }
}
set core_tree_size [llength $tree_held]
for {set index 0} {$index < $sync_index} {incr index} {
  lappend tree_held [$block findNet clock_mux_sync_net_$index]
}
foreach net $head_nets {
  if {$net ni $tree_held} {
    lappend tree_held $net
  }
}
for {set index 0} {$index < $sink_buffers} {incr index} {
  lappend tree_held [$block findNet clock_head_sink_net_$index]
}
foreach net $tree_held {
  $net setDoNotTouch 1
  incr held_nets
  if {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      $driver setDoNotTouch 1
    }
  }
}

# The fixed cells are free again for legalization, since repair can widen
# a cell of the packed head
foreach inst [concat $head $core_tree_cells] {
  $inst setPlacementStatus PLACED
}
write_db $out/$top.tree.odb

# Report
set report [open $out/tree.txt w]
puts $report [format "runtime %d s" [expr {[clock seconds] - $start}]]
puts $report [format "core_clk tree: %d regions, %d branch buffers, %d leaf buffers, %d delay buffers, %d nets" \
  [llength $tree_drivers] $branch_count $leaf_count $pads $core_tree_size]
puts $report "nets held as built: $held_nets"
puts $report "leaf buffers split: $leaf_splits"
foreach line [concat $head_report $sync_report $region_report $spine_report $delay_report $sram_report] {
  puts $report $line
}
close $report
