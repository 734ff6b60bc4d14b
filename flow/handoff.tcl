# Hand-off views of the finished bsync (openroad flow/handoff.tcl)
#
# HANDOFF_VIEW is lef, sdc (of the mode HANDOFF_MODE) or model (at the corner
# HANDOFF_CORNER). Each mode and each corner takes a session of its own:
# write_sdc writes the constraints of the mode read last, whatever set_mode
# says, and with several corners loaded the fast model takes the slow
# clock-to-output.

set top $::env(DESIGN_NAME)
set final $::env(BUILD_DIR)/final
set out $::env(BUILD_DIR)/handoff
file mkdir $out
set view $::env(HANDOFF_VIEW)

read_db $final/$top.odb
set ::clock_tree_built 1
set ::flow_scan_en_free 0

# Abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

# Constraints of one mode as read on the layout
# Read at the slow corner, whose register arrivals pick the reference pins of
# the port budgets. The pins' drivers stay in, as the block was closed with them.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::env(STAGE_SCENES) $mode:slow
  source [file dirname [info script]]/scenes.tcl
  write_sdc -no_timestamp $out/$top.$mode.sdc
  exit
}

# Timing model of the main mode at one corner
# The pins' drivers are left out, since the model would count the clock
# pin's driver into every arc and the top's own drivers come on top.
set corner $::env(HANDOFF_CORNER)
set ::flow_handoff_views 1
set ::env(STAGE_SCENES) func_25g:$corner
source [file dirname [info script]]/scenes.tcl
read_spef $final/$top.spef

# A model gives arcs only to clocks defined at its pins, so the core and
# forwarded clocks, generated inside the block, are removed. rx_clk25 then
# reaches the core registers and the forwarded clock pins through the mux,
# and every core port is timed against it.
delete_generated_clock [get_clocks {core_clk mac_clk ldpc_clk}]
write_timing_model -scene func_25g_$corner $out/${top}_$corner.lib
