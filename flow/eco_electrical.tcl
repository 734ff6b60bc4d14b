# Electrical repair of the timing ECO (sourced by flow/eco_repair.tcl when
# ECO_CHECKS holds "electrical")
#
# Works on the session's database with the extracted parasitics read. It
# mends two kinds of miss and leaves every other net alone:
#
# Signal nets over a slew, capacitance or fanout limit. The flow's earlier
# repairs left such nets when their value is fixed by case analysis in every
# mode: scan_mode and scan_en are held in func_25g, func_12g5 and
# scan_shift, and the resizer does not repair a constant net, while sign-off
# still judges its slew (route 6: the inverted scan_mode net across the die,
# 0.515 ns, and a scan_en net of a bank channel, 0.347 ns). Here both ports
# are freed, every net but the failing ones is held with dont_touch, and
# repair_design works on placement estimates with a wide margin, since the
# estimate of route 6's scan_en net came to half its extracted slew.
#
# Clock nets whose register clock pins exceed ECO_CLOCK_SLEW_PS. Each such
# net gets one buffer (ECO_CLOCK_BUFFER) at the centre of the pins over the
# limit, driving the sinks nearer that centre than the net's driver (route 6:
# a leaf buffer whose net reached 40 um to 13 registers of bank channel 4).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/eco_checks.tcl

foreach scene $scenes {
  if {![string match func_* $scene]} {
    error "eco: electrical repair expects functional scenes only, not $scene"
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc pin_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -of_objects $pin]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [get_nets -of_objects $port]
  }
  error "eco: no pin or port $name"
}

# Signal nets over a limit, in every scene of the session
set signal_nets [dict create]
foreach scene $scenes {
  foreach {pin slack} [electrical_violators $scene] {
    set net [sta::sta_to_db_net [pin_net $pin]]
    if {[$net getSigType] eq "CLOCK"} {
      lappend lines "clock net [$net getName] over a signal limit at $pin ($slack), left to the clock repair"
      continue
    }
    dict set signal_nets [$net getName] $net
  }
}

# Clock pins over the limit, grouped by net
set clock_nets [dict create]
foreach {pin slew} [clock_pins_over $::env(ECO_CLOCK_SLEW_PS)] {
  dict lappend clock_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
lappend lines "signal nets over a limit: [dict size $signal_nets] ([dict keys $signal_nets])" \
  "clock nets with pins over $::env(ECO_CLOCK_SLEW_PS) ps: [dict size $clock_nets] ([dict keys $clock_nets])"

# Clock nets: a buffer at the centre of the pins over the limit
set clock_buffers 0
dict for {net_name over_pins} $clock_nets {
  set sta_net [get_nets -of_objects [lindex $over_pins 0]]
  set net [sta::sta_to_db_net $sta_net]
  set driver ""
  set sinks {}
  foreach pin [get_pins -of_objects $sta_net] {
    set centre [inst_centre [[sta::sta_to_db_pin $pin] getInst]]
    if {[get_property $pin direction] eq "output"} {
      set driver $centre
    } else {
      lappend sinks $pin $centre
    }
  }
  if {$driver eq ""} {
    error "eco: clock net $net_name has no driving cell"
  }
  set over_names {}
  set sx 0.0
  set sy 0.0
  foreach pin $over_pins {
    lappend over_names [get_full_name $pin]
    lassign [inst_centre [[sta::sta_to_db_pin $pin] getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $over_pins]}]
  set cy [expr {$sy / [llength $over_pins]}]
  set loads {}
  foreach {pin centre} $sinks {
    lassign $centre x y
    set to_centre [expr {hypot($x - $cx, $y - $cy)}]
    set to_driver [expr {hypot($x - [lindex $driver 0], $y - [lindex $driver 1])}]
    if {$to_centre < $to_driver || [get_full_name $pin] in $over_names} {
      lappend loads $pin
    }
  }
  $net setDoNotTouch 0
  unset_dont_touch $sta_net
  set buffer_name eco_clock_buffer_$clock_buffers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -net $sta_net -load_pins $loads -buffer_cell $::env(ECO_CLOCK_BUFFER) \
    -location [list $cx $cy] -buffer_name $buffer_name -net_name eco_clock_net_$clock_buffers
  # insert_buffer takes the name as a stem and may number it
  set made {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend made $inst
    }
  }
  if {[llength $made] != 1} {
    error "eco: insert_buffer on $net_name made [llength $made] cells, not one"
  }
  set buffer [lindex $made 0]
  set buffer_name [$buffer getName]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  lappend lines [format "clock net %s: %s (%s) at (%.1f, %.1f) drives %d of its %d sinks, %d of them over the limit" \
    $net_name $buffer_name $::env(ECO_CLOCK_BUFFER) $cx $cy [llength $loads] [expr {[llength $sinks] / 2}] [llength $over_pins]]
  incr clock_buffers
}

# Signal nets: repair_design on them alone, with scan_mode and scan_en free
if {[dict size $signal_nets]} {
  set scan_ports [get_ports -quiet {scan_mode scan_en}]
  if {[llength $scan_ports] != 2} {
    error "eco: scan_mode and scan_en ports not found"
  }
  unset_case_analysis $scan_ports
  estimate_parasitics -placement
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $signal_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  tee -quiet -variable repair_log [list repair_design -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_SLEW_MARGIN)]
  foreach net $held {
    $net setDoNotTouch 0
  }
  set_case_analysis 0 $scan_ports
  foreach line [split $repair_log \n] {
    if {[regexp {RSZ-00(34|35|36|37|38|39)} $line]} {
      lappend lines [string trim $line]
    }
  }
  lappend lines "signal repair added [expr {[llength [$block getInsts]] - $before}] cells"
}
