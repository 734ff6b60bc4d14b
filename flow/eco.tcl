# Timing ECO on the routed bsync (openroad flow/eco.tcl)
#
# ECO_INPUT is the database to start from, ECO_OUTPUT the one to write,
# ECO_CHECK setup or hold and ECO_SCENE the mode:corner it is judged in. One
# corner a session, so that a forwarded clock's latency is that corner's.

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/eco
file mkdir $out
set start [clock seconds]
set check $::env(ECO_CHECK)

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::env(STAGE_SCENES) $::env(ECO_SCENE)
source [file dirname [info script]]/scenes.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc slack {check} {
  return [expr {$check eq "setup" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
}
set before [slack $check]
set lines [list [format "%s %s WNS before %.1f ps" $::env(ECO_SCENE) $check $before]]

# Repair and reroute only what changed
# A database whose slack is met goes on unchanged.
set margin [expr {$check eq "setup" ? $::env(REPAIR_SETUP_MARGIN_PS) : $::env(REPAIR_HOLD_MARGIN_PS)}]
if {$before < 0} {
  if {$check eq "setup"} {
    repair_timing -setup -setup_margin $margin -repair_tns 100
  } else {
    repair_timing -hold -hold_margin $margin
  }
  detailed_placement
  check_placement

  # Routing again from scratch
  # Incremental global routing on a database read from disk left broken
  # guides on untouched nets, which the detailed router refused, so every
  # wire goes and the design is routed again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $out/congestion.$check.rpt
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $out/drc.$check.rpt -verbose 1
  set drc_count 0
  if {[file exists $out/drc.$check.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/drc.$check.rpt]]]]
  }

  # Database before extraction
  # Extraction rewrites every wire as one chain and drops the router's patches,
  # the M2 and M3 pads of stacked vias among them (V1.M2.EN.2 and corner
  # spacing in the GDS).
  write_db $::env(ECO_OUTPUT)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  lappend lines "$rerouted nets routed again"
  lappend lines [format "%s %s WNS after %.1f ps" $::env(ECO_SCENE) $check [slack $check]]
  lappend lines "DRC violations $drc_count"
} else {
  lappend lines "nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
}
stage_report $out/eco.$check.txt $start $lines
if {[info exists drc_count] && $drc_count} {
  error "eco: $drc_count DRC violations after rerouting"
}
