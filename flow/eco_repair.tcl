# One repair of the timing ECO on the routed bsync (openroad flow/eco_repair.tcl)
#
# ECO_INPUT and ECO_SPEF are the routed database and its parasitics,
# ECO_OUTPUT the database to write, ECO_SCENES the scenes to repair in and
# ECO_CHECKS the checks (setup, hold or both, electrical, or clock). Cells
# that the repair leaves alone stay where they are, and only the nets whose pins changed or moved
# are routed again, along the guides that the other nets keep.

set out $::env(BUILD_DIR)/eco
set start [clock seconds]
set name [file rootname [file tail $::env(ECO_OUTPUT)]]

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::env(STAGE_SCENES) $::env(ECO_SCENES)
set scene_spef $::env(ECO_SPEF)
source [file dirname [info script]]/scenes.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Cells and connections before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair
# The router's guides are loaded first: the repair reroutes the nets it
# changes globally to estimate them, and the guides written at the end come
# from those routes for every net.
if {![grt::have_routes]} {
  error "eco: $::env(ECO_INPUT) has no routing guides"
}
set lines {}
foreach scene $scenes {
  lappend lines [format "%s before: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
# Checks to repair
# A check is repaired only where it fails in this session's scenes, and then
# with its margin. Hold repair at the fast corner up to the margin, on paths
# that already met it, put 9 setup misses at the slow corner, which the next
# round's setup repair could only trade back.
set checks {}
foreach check $::env(ECO_CHECKS) {
  if {$check in {electrical clock}} continue
  set worst 1e9
  foreach scene $scenes {
    set slack [sta::worst_slack [expr {$check eq "setup" ? "-max" : "-min"}] -scene $scene]
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst < 0} {
    lappend checks $check
  }
}
lappend lines "checks repaired: [expr {[llength $checks] ? $checks : "none"}]"

# Slew, capacitance and clock-pin slew, in a session of their own: the
# repair works on placement estimates of the failing nets alone
# (flow/eco_electrical.tcl), which would leave the timing repair below
# without the extracted parasitics.
if {"electrical" in $::env(ECO_CHECKS)} {
  source [file dirname [info script]]/eco_electrical.tcl
}

# Clock trim on the extracted tree (flow/eco_clock.tcl), in a session of its
# own ahead of the first round
if {"clock" in $::env(ECO_CHECKS)} {
  source [file dirname [info script]]/eco_clock.tcl
}

# The kept guides can miss a pin of a net that the previous session changed
# (RSZ-0074 in route 6's second round). The design is then routed globally
# again, which renews every guide and leaves every wire, and the repair is
# repeated.
proc repair {args} {
  if {[catch {repair_timing {*}$args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: $message; global routing again"
    global_route -congestion_iterations 100
    repair_timing {*}$args
  }
}
if {"setup" in $checks} {
  repair -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
}
if {"hold" in $checks} {
  repair -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
}

# Place new and resized cells, the others locked
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set before [expr {[dict exists $cells [$inst getName]] ? [lindex [dict get $cells [$inst getName]] 0] : ""}]
  if {$before eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets to route again: new nets, nets whose pins changed, and the nets of
# new, resized or moved cells
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $inst_name] && [dict get $cells $inst_name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $net_name]} continue
  if {![dict exists $connections $net_name] || [dict get $connections $net_name] ne [net_pins $net]} {
    dict set touched $net_name $net
  }
}
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/$name.congestion.rpt

# A database that the repair left alone goes on as it was read
if {!$changed_cells && ![dict size $touched]} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  file copy -force $::env(ECO_SPEF) [file rootname $::env(ECO_OUTPUT)].spef
  stage_report $out/$name.txt $start [concat $lines [list "nothing to repair"]]
} else {
  # Detailed routing of the changed nets
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the repair did not touch. That net's wire goes too, and the router
  # runs again.
  set_thread_count $::env(ROUTE_THREADS)
  set attempts 0
  while {[catch {tee -file $out/$name.drt.log [list detailed_route -output_drc $out/$name.drc.rpt -verbose 1]} message]} {
    set log [open $out/$name.drt.log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins] || [incr attempts] > 5} {
      error "eco: detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set drc_count 0
  if {[file exists $out/$name.drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/$name.drc.rpt]]]]
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set antenna_nets [check_antennas -report_file $out/$name.antenna.rpt]

  # Database before extraction
  # extract_parasitics rewrites every wire without the router's patches, so a
  # database written after it breaks minimum area and corner spacing.
  write_db $::env(ECO_OUTPUT)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(ECO_OUTPUT)].spef
  read_spef [file rootname $::env(ECO_OUTPUT)].spef

  lappend lines "cells added, resized or moved $changed_cells" "nets routed again [dict size $touched]" \
    "DRC violations $drc_count" "antenna violations $antenna_nets" "unrouted nets $unrouted"
  stage_report $out/$name.txt $start $lines
  if {$drc_count || $unrouted} {
    error "eco: $drc_count DRC violations, $unrouted unrouted nets after routing"
  }
}
