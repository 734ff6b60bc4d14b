# Scan chain order by clock leaf, after the clock tree (openroad flow/scan_reorder.tcl)
#
# The chains stitched after global placement follow the floor, so a shift
# path crosses to another leaf of the tree every few flops, and the skew
# there cost about a third of the clock tree stage's hold buffers. Here the
# chains are cut again from a sequence that takes each leaf's flops
# together, and a crossing that still misses hold by far gets a lockup
# latch. Reads the tree checkpoint, writes the scan checkpoint and the chain
# order that the scan-shift check and the hand-off follow.

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/cts
set start [clock seconds]

read_db $out/$top.tree.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::env(STAGE_SCENES) scan_shift:fast
source [file dirname [info script]]/scenes.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc hold_slack {inst} {
  return [get_property [sta::find_pin "[plain [$inst getName]]/SI"] slack_min]
}

# Loads of a net through buffers: input pins of other cells and output ports
proc loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] $bterm
}

proc port {name} {
  if {![dict exists $::ports $name]} {
    error "scan reorder: no port $name"
  }
  return [dict get $::ports $name]
}

# Chains as stitched
# Each chain is traced from its scan_in pin (or the pin's buffer) through SI
# and QN. Its exit is the port, or the input of the first buffer that serves
# the port alone: placement's repair may have buffered the last flop's QN
# net, and a buffer that also drives functional loads stays where it is.
proc exit_pin {port} {
  set pin $port
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
}

set chain_count $::env(SCAN_CHAINS)
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set inputs {}
set exits {}
set old_chains {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [port "$::env(SCAN_IN)\[$chain\]"]
  set out_port [port "$::env(SCAN_OUT)\[$chain\]"]
  set source [$in_port getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set source [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  dict set inputs $chain $source
  set flops {}
  set net $source
  while {1} {
    set next ""
    set done 0
    foreach load [loads $net] {
      if {$load eq $out_port} {
        set done 1
      } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI" && [is_scan_flop [$load getInst]]} {
        set next [$load getInst]
      }
    }
    if {$done || $next eq "" || [llength $flops] > $scan_flops} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$done} {
    error "scan reorder: chain $chain does not reach [plain [$out_port getName]] after [llength $flops] flops"
  }
  dict set exits $chain [exit_pin $out_port]
  lappend old_chains $flops
  incr chained [llength $flops]
}
if {$chained != $scan_flops} {
  error "scan reorder: $chained of $scan_flops scan flops on the chains"
}

# Units
# A synchronizer's first stage stays in front of its second stage, as the
# stitch put it, so that its output reaches the next stage alone and no chain
# ends on it.
proc sync_first {inst} {
  foreach pattern [regexp -all -inline {\S+} $::env(SCAN_SYNC_FIRST)] {
    if {[string match $pattern [plain [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

set units {}
foreach flops $old_chains {
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    set members [list $inst]
    if {[sync_first $inst]} {
      if {$i == [llength $flops] - 1} {
        error "scan reorder: a chain ends on the synchronizer stage [plain [$inst getName]]"
      }
      incr i
      lappend members [lindex $flops $i]
    }
    lappend units $members
  }
}

# Leaves
# Units are grouped by the net at their first flop's clock pin, the leaf of
# the tree or the clock gate's output, whatever the tree builder named it.
set leaves {}
foreach members $units {
  set leaf [[[lindex $members 0] findITerm CLK] getNet]
  dict lappend leaves [$leaf getName] $members
}
set clusters {}
foreach {name members_list} $leaves {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach members $members_list {
    lassign [center [lindex $members 0]] x y
    incr sum_x $x
    incr sum_y $y
    incr count [llength $members]
  }
  set n [llength $members_list]
  lappend clusters [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] $count $members_list]
}

# Sequence
# The leaves are cut by x into one slice per chain, west first, with equal
# flop counts. Each slice climbs its west half and comes down its east half,
# as the stitch did, so the chains still start and end near the south pins.
# Within a leaf the flops go nearest first from where the last leaf ended.
proc nearest_path {members_list from} {
  set path {}
  set left $members_list
  lassign $from x0 y0
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set i 0
    foreach members $left {
      lassign [center [lindex $members 0]] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set members [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $members
    lassign [center [lindex $members end]] x0 y0
  }
  return $path
}

set clusters [lsort -integer -index 0 $clusters]
set slices {}
set before 0
foreach cluster $clusters {
  set count [lindex $cluster 2]
  set slice [expr {min($chain_count - 1, ($before + $count / 2) * $chain_count / $scan_flops)}]
  dict lappend slices $slice $cluster
  incr before $count
}
set sequence {}
set here [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
for {set slice 0} {$slice < $chain_count} {incr slice} {
  if {![dict exists $slices $slice]} continue
  set slice_clusters [dict get $slices $slice]
  set middle [expr {[llength $slice_clusters] / 2}]
  set up [lsort -integer -index 1 [lrange $slice_clusters 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $slice_clusters $middle end]]
  foreach cluster [concat $up $down] {
    foreach members [nearest_path [lindex $cluster 3] $here] {
      lappend sequence $members
      set here [center [lindex $members end]]
    }
  }
}

# Chains
# The sequence is cut into chains of equal flop counts, given to the scan
# pins west to east.
set by_port {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend by_port [list [[[port "$::env(SCAN_IN)\[$chain\]"] getBBox] xMin] $chain]
}
set by_port [lsort -integer -index 0 $by_port]
set new_chains [dict create]
set flops_done 0
set piece 0
set chain_units {}
foreach members $sequence {
  lappend chain_units $members
  incr flops_done [llength $members]
  if {$flops_done >= ($piece + 1) * $scan_flops / $chain_count && $piece < $chain_count - 1} {
    dict set new_chains [lindex $by_port $piece 1] $chain_units
    set chain_units {}
    incr piece
  }
}
dict set new_chains [lindex $by_port $piece 1] $chain_units
if {[dict size $new_chains] != $chain_count} {
  error "scan reorder: [dict size $new_chains] chains cut, $chain_count wanted"
}

# Shift wire before and after, by flop centres
proc chain_length {flops} {
  set length 0
  set last ""
  foreach inst $flops {
    set here [center $inst]
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return $length
}
set dbu [$block getDbUnitsPerMicron]
set old_length 0
foreach flops $old_chains {
  set old_length [expr {$old_length + [chain_length $flops]}]
}

# Hold at the shift inputs as stitched
proc short_inputs {chains} {
  set short 0
  foreach flops $chains {
    foreach inst $flops {
      if {[hold_slack $inst] < $::env(REPAIR_HOLD_MARGIN_PS)} {
        incr short
      }
    }
  }
  return $short
}
set short_before [short_inputs $old_chains]
puts "scan reorder: [llength $units] units on [dict size $leaves] leaves, $short_before shift inputs short of the hold margin as stitched"

# Stitch
# Every SI is taken off its net first. A buffer left driving nothing goes,
# with its net.
set emptied {}
foreach flops $old_chains {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend emptied [$iterm getNet]
    $iterm disconnect
  }
}
set new_length 0
set crossings {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [dict get $inputs $chain]
  set last ""
  set flops {}
  foreach members [dict get $new_chains $chain] {
    set first [lindex $members 0]
    if {$last ne "" && [[$last findITerm CLK] getNet] ne [[$first findITerm CLK] getNet]} {
      lappend crossings [list $last $first]
    }
    foreach inst $members {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      lappend flops $inst
    }
    set last [lindex $members end]
  }
  set new_length [expr {$new_length + [chain_length $flops]}]
  set exit [dict get $exits $chain]
  lappend emptied [$exit getNet]
  $exit disconnect
  $exit connect $source
}
set removed 0
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] > 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set buffer [$driver getInst]
  lappend emptied [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

# Lockup latches
# A crossing whose hold slack stays below -20 ps, 30 ps short of the repair
# margin, gets a latch on the launching flop's leaf, open while that clock is
# low, which moves the launch to the falling edge. Smaller misses are left to
# hold repair: a DLLx1 has the area of three BUFx2. Only rising-edge flops
# launch through one, as the kit's lockup cell is DLLx1.
set lockup_slack_ps -20.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
estimate_parasitics -placement
set short 0
set lockups {}
set lockup_index 0
foreach crossing $crossings {
  lassign $crossing launch capture
  set slack [hold_slack $capture]
  if {$slack < $::env(REPAIR_HOLD_MARGIN_PS)} {
    incr short
  }
  if {$slack >= $lockup_slack_ps || ![string match SDFH* [[$launch getMaster] getName]]} continue
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockup_index]
  set net [odb::dbNet_create $block scan_lockup_net_$lockup_index]
  [$latch findITerm D] connect [[$launch findITerm QN] getNet]
  # The tree's nets are marked untouchable, which also refuses a new pin
  set leaf [[$launch findITerm CLK] getNet]
  set untouchable [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  [$latch findITerm CLK] connect $leaf
  $leaf setDoNotTouch $untouchable
  [$latch findITerm Q] connect $net
  set capture_pin [$capture findITerm SI]
  $capture_pin disconnect
  $capture_pin connect $net
  lassign [center $launch] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  dict set lockups [$launch getName] [$latch getName]
  incr lockup_index
}
detailed_placement
check_placement
estimate_parasitics -placement

# Hold at the shift inputs, before repair
set short_after [short_inputs $old_chains]
set worst ""
foreach flops $old_chains {
  foreach inst $flops {
    set slack [hold_slack $inst]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}

# Chain order, for the scan-shift check and the hand-off
# Written before the checkpoint, which the check wants to be the newer file.
set report [open $out/chains.txt w]
puts $report "# chain position flop (every SDFH and SDFL inverts: SI to QN; a lockup latch passes Q = D)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach members [dict get $new_chains $chain] {
    foreach inst $members {
      puts $report "$chain $position [plain [$inst getName]]"
      if {[dict exists $lockups [$inst getName]]} {
        puts $report "# lockup [plain [dict get $lockups [$inst getName]]] after $chain $position"
      }
      incr position
    }
  }
  puts "scan reorder: chain $chain has $position flops"
}
close $report

# Report
set report [open $out/scan_reorder.txt w]
puts $report [format "runtime %d s" [expr {[clock seconds] - $start}]]
puts $report "leaves [dict size $leaves], leaf crossings [llength $crossings]"
puts $report [format "shift wire %.0f um before, %.0f um after (flop to flop)" \
  [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]
puts $report "crossings short of the hold margin [expr {$short}], lockup latches [dict size $lockups]"
puts $report [format "shift inputs short of the hold margin %d as stitched, %d now, worst hold slack %.1f ps" \
  $short_before $short_after $worst]
puts $report "buffers removed $removed"
close $report
set report [open $out/scan_reorder.txt]
puts [read $report]
close $report

write_db $out/$top.scan.odb
