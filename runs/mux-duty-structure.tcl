# Fall minus rise delay from the rx_clk25 pin buffer to the clock mux output with
# the combining gate rebuilt as two NOR3 stages, in a scratch session on a
# routed database (openroad runs/mux-duty-structure.tcl, one corner a session)
#
# CAL_ODB is the database, CAL_SPEF its parasitics and CAL_CORNER slow, typical
# or fast. CAL_FIRST and CAL_SECOND name the two NOR3 sizes (NOR3x1, NOR3x2),
# or none to measure the database as it is. The second is SLVT, as the clock
# tree stage makes it, and the first takes the threshold CAL_FIRST_VT (L or
# SL). The new net between the stages has no extracted parasitics: CAL_WIRE
# gives it a load in fF instead. CAL_WRITE writes the edited database. One
# line: corner, cells, rise and fall delay, their difference in ps, and the
# rise/fall arrival after each stage.

read_db $::env(CAL_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set corner $::env(CAL_CORNER)

proc arrival {pin edge clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock (\[v^\]) \\(clock prop\\)" [$path tag]]} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Two NOR3 stages
# The edit comes before the constraints are read: OpenSTA keeps the arrival of
# core_clk at its source pin from before a later cell swap.
set cell [$block findInst u_clocks.u_mux.u_combine.u_cell]
set label [[$cell getMaster] getName]
if {$::env(CAL_FIRST) ne "none"} {
  set first [odb::dbInst_create $block [$db findMaster $::env(CAL_FIRST)_ASAP7_75t_$::env(CAL_FIRST_VT)] u_clocks.u_mux.u_combine.u_first]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_SL] u_clocks.u_mux.u_combine.u_tie]
  lassign [$cell getLocation] x y
  $first setLocation [expr {$x - 400}] $y
  $first setPlacementStatus PLACED
  $tie setLocation [expr {$x - 800}] $y
  $tie setPlacementStatus PLACED

  set first_net [odb::dbNet_create $block u_clocks.u_mux.u_combine.clk_out_n]
  set low_net [odb::dbNet_create $block u_clocks.u_mux.u_combine.low]
  foreach pin {A B C} {
    set iterm [$cell findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    [$first findITerm $pin] connect $net
  }
  [$first findITerm Y] connect $first_net
  [$tie findITerm L] connect $low_net
  [$cell findITerm A] connect $first_net
  [$cell findITerm B] connect $low_net
  [$cell findITerm C] connect $low_net
  $cell swapMaster [$db findMaster $::env(CAL_SECOND)_ASAP7_75t_SL]
  set label "$::env(CAL_FIRST)_$::env(CAL_FIRST_VT)+$::env(CAL_SECOND)_SL"
}

set ::env(STAGE_SCENES) func_25g:$corner
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scenes.tcl
read_spef $::env(CAL_SPEF)
set wire_load [expr {[info exists ::env(CAL_WIRE)] ? $::env(CAL_WIRE) : 0.0}]
if {$::env(CAL_FIRST) ne "none"} {
  set_load $wire_load [get_nets u_clocks.u_mux.u_combine.clk_out_n]
}

# Arrivals after each stage
# The first NOR3's output rises after the clock's fall, half a period (500 ps)
# later.
set pin_in clock_pin_buffer_rx_clk25/A
set start_rise [arrival $pin_in rise rx_clk25]
set start_fall [arrival $pin_in fall rx_clk25]
set stages [format "pin %.2f/%.2f" $start_rise $start_fall]
foreach pin {clock_pin_buffer_rx_clk25/Y u_clocks.u_mux.u_gate_25.u_cell/GCLK u_clocks.u_mux.u_combine.u_first/Y} {
  if {[llength [get_pins -quiet $pin]] == 0} continue
  set rise [arrival $pin rise rx_clk25]
  set fall [arrival $pin fall rx_clk25]
  if {[string match *u_first* $pin]} {
    set rise [expr {$rise - 500.0}]
    set fall [expr {$fall + 500.0}]
  }
  append stages [format " %s %.2f/%.2f" [lindex [split $pin .] end] $rise $fall]
}
set rise [arrival u_clocks.u_mux.u_combine.u_cell/Y rise core_clk]
set fall [arrival u_clocks.u_mux.u_combine.u_cell/Y fall core_clk]
append stages [format " out %.2f/%.2f" $rise $fall]
set rise [expr {$rise - $start_rise}]
set fall [expr {$fall - $start_fall}]
puts [format "DUTY %s %s wire %.2f fF rise %.2f fall %.2f diff %.2f | %s" $corner $label $wire_load \
  $rise $fall [expr {$fall - $rise}] $stages]

if {[info exists ::env(CAL_WRITE)]} {
  write_db $::env(CAL_WRITE)
}
