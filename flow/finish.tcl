# Fill, final checks and hand-off views of bsync (openroad flow/finish.tcl)

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/final
file mkdir $out
set start [clock seconds]

read_db $::env(BUILD_DIR)/eco/$top.odb
set block [ord::get_db_block]
source [file dirname [info script]]/scenes.tcl

# Fill
# Plain fillers only: they carry nothing but the rails, whereas decap cells
# placed after routing can break spacing to the wires over them.
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

# Supplies
# global_connect passes over cells held with dont_touch, which the clock
# tree's buffers are, so the hold is lifted around it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Checks
check_placement -verbose
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "finish: $open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.unconnected.rpt
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# Database, DEF and netlist
# These come before extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
set physical {}
foreach master [concat $fillers [list TAPCELL_ASAP7_75t_L]] {
  lappend physical $master
}
write_verilog -remove_cells $physical $out/$top.v

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef

stage_report $out/final.txt $start [list "antenna violations $antenna_nets"]
foreach scene $scenes {
  report_checks -scenes $scene -path_delay min_max -group_path_count 3 -fields {slew capacitance} \
    > $out/$scene.timing.rpt
}
