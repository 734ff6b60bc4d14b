# Far inputs of the clock head of bsync, sourced by flow/cts.tcl once the
# head is packed beside the clock pins, with its cells in head_cells
#
# The head takes the test muxes of the synchronizer clocks, whose scan-clock
# input comes from a gate that synthesis shares with the AXI clock's test mux
# in the north-east. Moved to the west edge, they left that gate driving
# 230 um of wire, which nothing repairs: repair_design skips nets that carry a
# clock. On route 5 the net missed the slew limit by 80 ps. Every input net of
# a head cell whose logic driver stands farther than head_reach away gets a
# chain of buffers to the head's loads, one every head_step.

set head_reach 40.0
set head_step 60.0
set head_input_cell [$::db findMaster BUFx4_ASAP7_75t_SL]
if {$head_input_cell eq "NULL"} {
  error "clock head inputs: no cell BUFx4_ASAP7_75t_SL"
}

proc head_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Far head loads, by net
set far_loads [dict create]
foreach inst $head_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch]} continue
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock] || [regexp {^(BUF|INV|ICG)} [$driver_master getName]]} continue
    # A clock in any mode: case analysis may stop it at the driver
    set carries_clock 0
    foreach driver_input [[$driver getInst] getITerms] {
      if {![$driver_input isInputSignal]} continue
      set pin [get_pins "[[$driver getInst] getName]/[[$driver_input getMTerm] getName]"]
      if {[llength [get_property $pin clocks]]} {
        set carries_clock 1
      }
    }
    if {!$carries_clock} continue
    set from [head_center [$driver getInst]]
    set to [head_center $inst]
    set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    if {$distance > $head_reach} {
      dict lappend far_loads [$net getName] $iterm
    }
  }
}

# A buffer chain a net, from its driver to the centre of its head loads
set head_input_buffers 0
set head_input_report {}
dict for {net_name iterms} $far_loads {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [head_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {$sum_x / [llength $iterms]}]
  set end_y [expr {$sum_y / [llength $iterms]}]
  lassign [head_center [[[$block findNet $net_name] getFirstOutput] getInst]] start_x start_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set steps [expr {max(1, int(ceil($distance / $head_step)))}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / $steps}]
    set location [list [expr {$start_x + ($end_x - $start_x) * $fraction}] \
      [expr {$start_y + ($end_y - $start_y) * $fraction}]]
    set buffer [insert_buffer -buffer_cell [$head_input_cell getName] -load_pins $pins \
      -location $location -buffer_name clock_head_input_$head_input_buffers \
      -net_name clock_head_input_net_$head_input_buffers]
    set pins [get_pins "[get_full_name $buffer]/A"]
    incr head_input_buffers
  }
  lappend head_input_report [format "head input %s: %d buffers over %.1f um for %d loads" \
    $net_name $steps $distance [llength $iterms]]
}
lappend head_input_report "head input buffers $head_input_buffers"
