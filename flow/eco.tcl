# Timing ECO on the routed bsync (openroad flow/eco.tcl)
#
# A clock trim (flow/eco_clock.tcl), then rounds on its database. A round
# first times every mode at each corner of ECO_CORNERS with extracted parasitics, one corner a session
# (flow/eco_timing.tcl), and the stage ends when no endpoint has negative
# slack and no pin is over a slew, capacitance, fanout or clock-pin slew
# limit. Otherwise it repairs those limits in ECO_ELECTRICAL_SCENES where any
# is missed, then setup and hold in ECO_SETUP_SCENES, then hold in
# ECO_HOLD_SCENES, each in a session of its own that routes again only the nets
# it changed (flow/eco_repair.tcl). The stage stops with an error when a
# round leaves as many violating endpoints as the one before, or when
# ECO_ROUNDS repairs leave any.

set out $::env(BUILD_DIR)/eco
file mkdir $out
set start [clock seconds]
set flow [file dirname [info script]]

proc session {log script settings} {
  foreach {variable value} $settings {
    set ::env($variable) $value
  }
  exec {*}$::env(ECO_OPENROAD) -no_init -no_splash -threads $::env(ROUTE_THREADS) -exit -log $log $script \
    > /dev/null 2>@ stderr
}

# Each session's settings go through the environment, ECO_INPUT and
# ECO_OUTPUT among them, so the stage's own are kept here.
set database $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set spef $out/round0.spef
file delete $spef
set lines {}
set previous ""

# Clock trim, once, on the route stage's extraction at the slow corner
# (flow/eco_clock.tcl): the timing session extracts the parasitics, and the
# trim's session routes again the nets it changes. The rounds start on its
# database.
file delete $out/clock.before.spef
session $out/clock.timing.log $flow/eco_timing.tcl [list ECO_INPUT $database \
  ECO_SPEF $out/clock.before.spef ECO_CORNER slow ECO_TIMING $out/clock.timing.txt]
session $out/clock.log $flow/eco_repair.tcl [list ECO_INPUT $database ECO_SPEF $out/clock.before.spef \
  ECO_OUTPUT $out/clock.odb ECO_SCENES $::env(ECO_CLOCK_SCENE) ECO_CHECKS clock]
set database $out/clock.odb
set spef $out/clock.spef
for {set round 0} {1} {incr round} {

  # Slack of every mode at each corner
  set violations 0
  set electrical 0
  foreach corner $::env(ECO_CORNERS) {
    session $out/round$round.$corner.log $flow/eco_timing.tcl [list ECO_INPUT $database \
      ECO_SPEF $spef ECO_CORNER $corner ECO_TIMING $out/round$round.$corner.txt]
    set results [open $out/round$round.$corner.txt]
    foreach {scene check worst total count} [read $results] {
      if {$check in {setup hold}} {
        lappend lines [format "round %d %s %s WNS %.1f ps TNS %.1f ps, %d endpoints below 0" \
          $round $scene $check $worst $total $count]
      } else {
        lappend lines [format "round %d %s %s worst slack %.1f, %d pins over the limit" \
          $round $scene $check $worst $count]
        incr electrical $count
      }
      incr violations $count
    }
    close $results
  }
  lappend lines "round $round: $violations violating endpoints"
  if {!$violations} break
  if {$previous ne "" && $violations >= $previous} {
    error "eco: not converging, round $round leaves $violations violating endpoints after $previous"
  }
  if {$round == $::env(ECO_ROUNDS)} {
    error "eco: $violations violating endpoints after $round rounds"
  }
  set previous $violations

  # Repair
  set next $out/round[expr {$round + 1}]
  # Electrical repair, one corner a session: with the slow and fast corners
  # loaded together, the fast scene's slews differed from its own session's,
  # and the repair mended other nets than the eight scan_en pins over 320 ps.
  if {$electrical} {
    foreach scene $::env(ECO_ELECTRICAL_SCENES) {
      set step $next.electrical.[lindex [split $scene :] 1]
      session $step.log $flow/eco_repair.tcl [list ECO_INPUT $database ECO_SPEF $spef \
        ECO_OUTPUT $step.odb ECO_SCENES $scene ECO_CHECKS electrical]
      set database $step.odb
      set spef $step.spef
    }
  }
  session $next.setup.log $flow/eco_repair.tcl [list ECO_INPUT $database ECO_SPEF $spef \
    ECO_OUTPUT $next.setup.odb ECO_SCENES $::env(ECO_SETUP_SCENES) ECO_CHECKS "setup hold"]
  session $next.hold.log $flow/eco_repair.tcl [list ECO_INPUT $next.setup.odb ECO_SPEF $next.setup.spef \
    ECO_OUTPUT $next.hold.odb ECO_SCENES $::env(ECO_HOLD_SCENES) ECO_CHECKS hold]
  set database $next.hold.odb
  set spef $next.hold.spef
}

# Database and report
file copy -force $database $output
set report [open $out/eco.txt w]
puts $report [format "runtime %d s, %d repair rounds" [expr {[clock seconds] - $start}] $round]
set step_report [open $out/clock.txt]
puts $report "clock trim:\n[string trim [read $step_report]]"
close $step_report
for {set repair 1} {$repair <= $round} {incr repair} {
  foreach step [concat [lmap scene $::env(ECO_ELECTRICAL_SCENES) {string cat electrical. [lindex [split $scene :] 1]}] {setup hold}] {
    if {![file exists $out/round$repair.$step.txt]} continue
    set step_report [open $out/round$repair.$step.txt]
    puts $report "round $repair $step repair:\n[string trim [read $step_report]]"
    close $step_report
  }
}
puts $report [join $lines \n]
close $report
puts [read [open $out/eco.txt]]
