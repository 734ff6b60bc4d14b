# Stage table of the core_clk tree against the second plan's budget (openroad runs/tree-stages.tcl)
#
# TREE_ODB is the database and TREE_SPEF its extracted parasitics; without
# them the global route's estimate is used where the database has routes and
# the placement estimate otherwise. TREE_SCENE picks the scene (func_25g_slow
# by default) and TREE_REPORT the file written (standard output by default).
# The final database's SPEF is the one the finishing stage writes beside it:
#   TREE_ODB=build/bsync/final/bsync.odb TREE_SPEF=build/bsync/final/bsync.spef \
#   TREE_REPORT=tree.txt openroad -no_init -threads 4 -exit runs/tree-stages.tcl

set scene [expr {[info exists ::env(TREE_SCENE)] ? $::env(TREE_SCENE) : "func_25g_slow"}]
# Named apart from the SDC's own variable mode, which reading it overwrites
regexp {^(.*)_([^_]+)$} $scene -> tree_mode tree_corner
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# In shift core_clk is not defined, so func_25g is loaded as well to find its
# source pin.
set ::env(STAGE_SCENES) [lsort -unique [list $tree_mode:$tree_corner func_25g:$tree_corner]]
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/../flow/scenes.tcl
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics "extracted, [file tail $::env(TREE_SPEF)]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Source pin of core_clk
set_mode func_25g
set source_pin [get_full_name [get_property [get_clocks core_clk] sources]]
set source_inst [$block findInst [file dirname $source_pin]]
if {$source_inst eq "NULL"} {
  error "no instance for the core_clk source pin $source_pin"
}

set_mode $tree_mode
sta::set_cmd_scene [sta::find_scene $scene]
sta::worst_slack_cmd max
set clock [expr {$tree_mode eq "scan_shift" ? "scan_clk" : "core_clk"}]

# Plan budget at SS on extracted parasitics
set budget [dict create head 77.0 spine 105.0 gate 45.0 below 88.0 total 315.0]
set level_limit 2

# Clock arrival at a pin: the late or early arrival of a clock edge at its
# source, rising unless named. Behind the two NOR3 cells of the mux that edge
# falls, so both transitions are searched.
proc pin_arrival {pin side {edge rise}} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $::scene \\S+ (\\S+) (\[v^\]) \\(clock prop\\)" [$path tag] -> clock tag_mark]} continue
      if {$tag_mark ne $mark} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# The same by database name, cached
set arrivals [dict create]
proc arrival {name {side max}} {
  if {[dict exists $::arrivals $name $side]} {
    return [dict get $::arrivals $name $side]
  }
  set found ""
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    set found [pin_arrival $pin $side]
  }
  dict set ::arrivals $name $side $found
  return $found
}

proc loads {inst} {
  set net [[$inst getFirstOutput] getNet]
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [format "%.1f, %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# One sink's path from the rate-clock pin: a list of {inst input_pin
# input_arrival output_arrival wire_delay}, where the wire delay runs to the
# next cell on the path or the sink
proc trace {sink} {
  set rows {}
  set pin $sink
  set in_time [arrival [$pin getName]]
  while 1 {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set out_time [arrival [$driver getName]]
    set best ""
    set best_time ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set time [arrival [$input getName]]
      if {$time ne "" && ($best_time eq "" || $time > $best_time)} {
        set best $input
        set best_time $time
      }
    }
    if {$best eq "" || $out_time eq ""} break
    set rows [linsert $rows 0 [list $inst $best $best_time $out_time [expr {$in_time - $out_time}]]]
    set pin $best
    set in_time $best_time
  }
  return $rows
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Sinks: register and SRAM clock pins behind the source pin
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend sinks $pin
    }
    continue
  }
  if {![$master isSequential] || [is_gate $inst]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
      lappend sinks $pin
    }
  }
}
set paths [dict create]
foreach sink $sinks {
  set rows [trace $sink]
  set index [lsearch -exact [lmap row $rows {lindex $row 0}] $source_inst]
  if {$index < 0 || [arrival [$sink getName]] eq ""} continue
  dict set paths $sink [list $index $rows]
}

# Root gates: the first ICG below the source pin. Every cell above one feeds
# a gate, and the spine is made of such cells.
set feeds_gate [dict create]
set root_gates [dict create]
dict for {sink entry} $paths {
  lassign $entry index rows
  for {set i [expr {$index + 1}]} {$i < [llength $rows]} {incr i} {
    set inst [lindex $rows $i 0]
    if {[is_gate $inst]} {
      dict set root_gates $inst 1
      foreach row [lrange $rows $index [expr {$i - 1}]] {
        dict set feeds_gate [lindex $row 0] 1
      }
      break
    }
  }
}

# Ungated tap
# On a path with no root ICG, the cells from the first one that feeds no gate
# down to the first one with several loads are delay buffers, the tap and
# maybe a single buffer under it. The tap is cut as the gated branches are:
# if most root gates drive one buffer, as the tree builder leaves them, the
# tap is the cell above the first with several loads, else that cell itself.
set single 0
foreach inst [dict keys $root_gates] {
  if {[loads $inst] == 1} {
    incr single
  }
}
set gate_single_load [expr {2 * $single > [dict size $root_gates]}]

# Index of a path's gate, and its stages
proc gate_index {index rows} {
  set count [llength $rows]
  for {set i [expr {$index + 1}]} {$i < $count} {incr i} {
    set inst [lindex $rows $i 0]
    if {[is_gate $inst]} {
      return $i
    }
    if {![dict exists $::feeds_gate $inst]} break
  }
  if {$i >= $count} {
    return -1
  }
  set first $i
  while {$i < $count - 1 && [loads [lindex $rows $i 0]] == 1} {
    incr i
  }
  if {$::gate_single_load && $i > $first} {
    incr i -1
  }
  return $i
}

proc stage_names {index gate rows} {
  set names {}
  set count [llength $rows]
  for {set i 0} {$i < $count} {incr i} {
    if {$i <= $index} {
      lappend names head
    } elseif {$i < $gate} {
      lappend names spine
    } elseif {$i == $gate} {
      lappend names gate
    } elseif {$i == $count - 1} {
      lappend names leaf
    } else {
      lappend names "branch [expr {$i - $gate}]"
    }
  }
  return $names
}

# Stage delays of one path: head to the source pin, spine to the gate's
# input, gate to the next cell's input, below to the sink
proc stage_delays {sink index gate rows} {
  set at_source [lindex $rows $index 3]
  set at_gate [lindex $rows $gate 2]
  set after_gate [expr {[lindex $rows $gate 3] + [lindex $rows $gate 4]}]
  set at_sink [arrival [$sink getName]]
  return [dict create head $at_source spine [expr {$at_gate - $at_source}] \
    gate [expr {$after_gate - $at_gate}] below [expr {$at_sink - $after_gate}] total $at_sink]
}

# Every sink: its gate, stages and levels
set stage_max [dict create]
set gate_of [dict create]
set branch_latest [dict create]
set branch_sinks [dict create]
set level_counts [dict create]
set latest ""
set earliest ""
set unclassified {}
dict for {sink entry} $paths {
  lassign $entry index rows
  set gate [gate_index $index $rows]
  if {$gate < 0} {
    lappend unclassified [$sink getName]
    continue
  }
  set gate_inst [lindex $rows $gate 0]
  set time [arrival [$sink getName]]
  dict set gate_of $sink $gate
  dict incr branch_sinks $gate_inst
  dict incr level_counts [list $gate_inst [expr {[llength $rows] - 1 - $gate}]]
  if {![dict exists $branch_latest $gate_inst] || $time > [arrival [[dict get $branch_latest $gate_inst] getName]]} {
    dict set branch_latest $gate_inst $sink
  }
  if {$latest eq "" || $time > [arrival [$latest getName]]} {
    set latest $sink
  }
  if {$earliest eq "" || $time < [arrival [$earliest getName]]} {
    set earliest $sink
  }
  dict for {stage delay} [stage_delays $sink $index $gate $rows] {
    if {![dict exists $stage_max $stage] || $delay > [dict get $stage_max $stage]} {
      dict set stage_max $stage $delay
    }
  }
}

# Register mean and port offsets
# The command's port budgets count from the mean over every register of the
# clock, each midway between its early and late arrival, with SRAMs and clock
# gates left out. In shift that is every register on scan_clk, the aclk
# domain and the mux synchronizers included.
proc middle {name} {
  set max [arrival $name max]
  set min [arrival $name min]
  if {$max eq "" || $min eq ""} {
    return ""
  }
  return [expr {($max + $min) / 2.0}]
}
set registers {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} continue
    set max [pin_arrival $pin max $edge]
    set min [pin_arrival $pin min $edge]
    if {$max ne "" && $min ne ""} {
      lappend registers [expr {($max + $min) / 2.0}]
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set sink_of [dict create]
dict for {sink entry} $paths {
  dict set sink_of [get_full_name [sta::find_pin [$sink getName]]] $sink
}

# Report
if {[info exists ::env(TREE_REPORT)] && $::env(TREE_REPORT) ne ""} {
  set report [open $::env(TREE_REPORT) w]
} else {
  set report stdout
}
puts $report "Generated by runs/tree-stages.tcl (openroad)."
puts $report "database [file tail [file dirname $::env(TREE_ODB)]]/[file tail $::env(TREE_ODB)], parasitics $parasitics"
puts $report "scene $scene, clock $clock, [dict size $paths] sinks behind $source_pin (register and SRAM clock pins)"
if {[llength $unclassified]} {
  puts $report "[llength $unclassified] sinks with no gate found, e.g. [lrange $unclassified 0 2]"
}
puts $report [format "latest %s at %.1f ps, earliest %s at %.1f ps, skew %.1f ps" \
  [$latest getName] [arrival [$latest getName]] [$earliest getName] [arrival [$earliest getName]] \
  [expr {[arrival [$latest getName]] - [arrival [$earliest getName]]}]]
puts $report ""

# Path of the latest sink
lassign [dict get $paths $latest] index rows
set gate [dict get $gate_of $latest]
puts $report "Path of the latest sink (ps; net = wire to the next cell on the path; the source pin's net counts to the spine)"
puts $report [format "  %-9s %-44s %-22s %7s %7s %8s %7s %6s %7s" \
  stage cell master cell net arrival slew loads length]
foreach row $rows stage [stage_names $index $gate $rows] {
  lassign $row inst input in_time out_time wire
  set output [$inst getFirstOutput]
  set box [[$output getNet] getTermBBox]
  puts $report [format "  %-9s %-44s %-22s %7.1f %7.1f %8.1f %7.1f %6d %6.1fum" \
    $stage [$inst getName] [[$inst getMaster] getName] [expr {$out_time - $in_time}] $wire \
    [expr {$out_time + $wire}] [get_property [get_pins [$output getName]] slew_max] \
    [loads $inst] [expr {double([$box dx] + [$box dy]) / $dbu}]]
}
puts $report [format "  %-9s %-44s %-22s %7s %7s %8.1f" \
  sink [$latest getName] [[[$latest getInst] getMaster] getName] "" "" [arrival [$latest getName]]]
puts $report ""

# Stage table of the latest sink
set latest_stages [stage_delays $latest $index $gate $rows]
puts $report "Stages of the latest sink against the budget"
puts $report [format "  %-6s %9s %9s %11s" stage measured budget difference]
foreach stage {head spine gate below total} {
  set value [dict get $latest_stages $stage]
  puts $report [format "  %-6s %9.1f %9.1f %+11.1f" $stage $value [dict get $budget $stage] \
    [expr {$value - [dict get $budget $stage]}]]
}
puts $report ""

# Stage table of each gate's latest sink
puts $report "Latest sink of each root gate (ps; over lists each stage over its budget)"
puts $report [format "  %-36s %-14s %5s %6s %6s %6s %6s %6s %6s  %s" \
  gate "location (um)" sinks levels head spine gate below total over]
set order {}
dict for {gate_inst sink} $branch_latest {
  lappend order [list $gate_inst [arrival [$sink getName]]]
}
foreach item [lsort -real -decreasing -index 1 $order] {
  set gate_inst [lindex $item 0]
  set sink [dict get $branch_latest $gate_inst]
  lassign [dict get $paths $sink] index rows
  set stages [stage_delays $sink $index [dict get $gate_of $sink] $rows]
  set over {}
  foreach stage {head spine gate below total} {
    set extra [expr {[dict get $stages $stage] - [dict get $budget $stage]}]
    if {$extra > 0} {
      lappend over [format "%s %+.1f" $stage $extra]
    }
  }
  puts $report [format "  %-36s %-14s %5d %6d %6.1f %6.1f %6.1f %6.1f %6.1f  %s" \
    [$gate_inst getName] [location $gate_inst] [dict get $branch_sinks $gate_inst] \
    [expr {[llength $rows] - 1 - [dict get $gate_of $sink]}] \
    {*}[lmap stage {head spine gate below total} {dict get $stages $stage}] [join $over ", "]]
}
puts $report ""

puts $report "Largest delay of each stage over all sinks"
puts $report [format "  %-6s %9s %9s %11s" stage largest budget difference]
foreach stage {head spine gate below total} {
  set value [dict get $stage_max $stage]
  puts $report [format "  %-6s %9.1f %9.1f %+11.1f" $stage $value [dict get $budget $stage] \
    [expr {$value - [dict get $budget $stage]}]]
}
puts $report ""

puts $report "Buffer levels below each gate (sinks at each depth; over $level_limit flagged)"
foreach item [lsort -real -decreasing -index 1 $order] {
  set gate_inst [lindex $item 0]
  set counts {}
  set flag ""
  foreach key [lsort -integer -index 1 [dict keys $level_counts]] {
    lassign $key counted levels
    if {$counted ne $gate_inst} continue
    lappend counts "$levels: [dict get $level_counts $key]"
    if {$levels > $level_limit} {
      set flag "  OVER"
    }
  }
  puts $report [format "  %-36s %s%s" [$gate_inst getName] [join $counts ", "] $flag]
}
puts $report ""

# Offsets from the register mean
puts $report [format "Register mean %.1f ps over %d %s registers (midway between early and late arrival)" \
  $mean [llength $registers] $clock]
puts $report "Forwarded clocks (pin arrival midway between early and late, at least 18 ps after the mean)"
foreach port {mac_clk ldpc_clk} {
  set time [middle $port]
  if {$time eq ""} {
    puts $report [format "  %-10s no arrival" $port]
    continue
  }
  puts $report [format "  %-10s %7.1f ps  %+6.1f ps%s" $port $time [expr {$time - $mean}] \
    [expr {$time - $mean < 18.0 ? "  UNDER" : ""}]]
}
set groups [dict create \
  phy [get_fanout -flat -from [get_ports phy_data*] -endpoints_only -only_cells] \
  mac [concat \
    [get_fanout -flat -from [get_ports {mac_tb_sync mac_desc_valid mac_desc_data*}] -endpoints_only -only_cells] \
    [get_fanin -flat -to [get_ports {mac_desc_ready mac_stat_*}] -startpoints_only -only_cells]] \
  ldpc [get_fanin -flat -to [get_ports {ldpc_data* ldpc_valid ldpc_cw_start ldpc_tag*}] -startpoints_only -only_cells]]
set offsets {}
dict for {group cells} $groups {
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter is_clock] {
      if {![dict exists $sink_of [get_full_name $pin]]} continue
      set iterm [dict get $sink_of [get_full_name $pin]]
      set time [middle [$iterm getName]]
      if {$time ne ""} {
        lappend offsets [list $group [$iterm getName] [expr {$time - $mean}]]
      }
    }
  }
}
puts $report "Port registers (offset from the mean, limit 25 ps either way)"
foreach group {phy mac ldpc} {
  set values [lmap item $offsets {expr {[lindex $item 0] eq $group ? [lindex $item 2] : [continue]}}]
  if {![llength $values]} {
    puts $report [format "  %-5s none found" $group]
    continue
  }
  puts $report [format "  %-5s %4d registers, %+6.1f to %+6.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach item [lsort -real -index 2 $offsets] {
  lassign $item group name offset
  puts $report [format "  %-5s %-60s %+6.1f ps%s" $group $name $offset [expr {abs($offset) > 25.0 ? "  OVER" : ""}]]
}
if {$report ne "stdout"} {
  close $report
}
