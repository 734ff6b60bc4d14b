# Global routing of bsync, with repair on its parasitics (openroad flow/grt.tcl)

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/grt
file mkdir $out
set start [clock seconds]

read_db $::env(BUILD_DIR)/cts/$top.odb
set block [ord::get_db_block]
source [file dirname [info script]]/scenes.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Layers
# Signals and clocks stay on M1 to M7, since M8 and M9 carry the supply.
# M2 and M3 lose part of their tracks to pin access, which keeps the
# detailed router's work down.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Overflow, from the final congestion table of the last routing pass
proc overflow {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set total ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> value]} {
      set total $value
    }
  }
  if {$total eq ""} {
    error "grt: no congestion table in $file"
  }
  return $total
}

# Route
# global_route stops on overflow that it cannot resolve, so a checkpoint
# from here on has none.
pin_access
tee -quiet -file $out/global_route.txt \
  [list global_route -verbose -congestion_iterations 100 -congestion_report_file $out/congestion.rpt]

# Repair on global-route parasitics
# Every net that repair or legalization touches is routed again. The slew
# margin is 40%: on route 5, nets repaired here with 20% came out of
# extraction up to 1.56 times slower in slew (0.40 ns against 0.32 ns), from
# coupling on long M2 and M3 runs that the estimate leaves out.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 40
repair_timing -setup -hold \
  -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) \
  -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) \
  -repair_tns 100
detailed_placement
check_placement
tee -quiet -file $out/global_route_repair.txt \
  [list global_route -end_incremental -allow_congestion -congestion_iterations 100 -verbose \
    -congestion_report_file $out/congestion_repair.rpt]
set last_pass $out/global_route_repair.txt

# The incremental pass routes the repaired nets around the others' routes, and
# with the clock tree's channel buffers it left 3 or 4 overflows on M2 where a
# full pass had none. A full pass then routes the repaired design again.
if {[overflow $last_pass]} {
  tee -quiet -file $out/global_route_full.txt \
    [list global_route -allow_congestion -congestion_iterations 100 -verbose \
      -congestion_report_file $out/congestion_full.rpt]
  set last_pass $out/global_route_full.txt
}
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF states no antenna rules and it has no diode cell,
# so the check must find nothing and there is nothing to repair with.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 20
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}

set overflow_first [overflow $out/global_route.txt]
set overflow_final [overflow $last_pass]

stage_report $out/grt.txt $start [list \
  "scenes $scenes" \
  "overflow $overflow_first after the first pass, $overflow_final after repair" \
  "antenna violations $antenna_nets" \
  "hold buffers [rsz::hold_buffer_count]"]
if {$overflow_final} {
  error "grt: $overflow_final overflow left"
}

# Spine on M6 and M7
# The router gives the clock layers to every clock net that reaches no
# register, the gates' and branches' nets too, and route 8's branch nets on
# M6 and M7 alone took up to 66 ps in their via stacks. So the spine's nets
# alone are routed again on M6 and M7, which replaces their guides and keeps
# every other net's.
set spine_nets {}
foreach net [$block getNets] {
  if {[string match clock_spine_net_* [$net getName]]} {
    lappend spine_nets $net
    grt::add_net_to_route $net
  }
}
if {![llength $spine_nets]} {
  error "grt: no spine nets"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_SPINE_LAYERS)
tee -quiet -file $out/global_route_spine.txt [list global_route -congestion_iterations 100 -verbose]
set report [open $out/grt.txt a]
foreach net $spine_nets {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {[$box dx] + [$box dy]}]
  }
  set upper 0
  foreach layer {M6 M7} {
    if {[dict exists $lengths $layer]} {
      incr upper [dict get $lengths $layer]
    }
  }
  set all [tcl::mathop::+ {*}[dict values $lengths]]
  puts $report [format "%s: %.0f%% of its guides on M6 and M7" [$net getName] [expr {100.0 * $upper / $all}]]
  if {$upper < 0.6 * $all} {
    error "grt: [$net getName] has only [expr {100 * $upper / $all}]% of its guides on M6 and M7"
  }
}
close $report
write_db $out/$top.odb
