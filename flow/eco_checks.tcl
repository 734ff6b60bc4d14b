# Electrical checks of the timing ECO on extracted parasitics (sourced by
# flow/eco_timing.tcl and flow/eco_electrical.tcl)

# Pins over a Liberty or SDC limit of slew, capacitance or fanout in one
# scene, as a list of pin and slack (ps, fF or loads). Every line of the
# report is either one of its headers or a violation; any other line stops
# the session, so that a changed report format can't pass as clean.
proc electrical_violators {scene} {
  tee -quiet -variable report [list report_check_types -scenes $scene \
    -max_slew -max_capacitance -max_fanout -violators]
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^max (slew|capacitance|fanout)$} $line] ||
        [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin slack]} {
      lappend pins $pin $slack
      continue
    }
    error "eco: unparsed line of report_check_types: $line"
  }
  return $pins
}

# Register and macro clock pins whose slew exceeds limit_ps in the corner
# of the scenes loaded, as a list of pin (an STA object) and slew (ps). Sign-off
# judges clock-pin slew at the typical corner only.
proc clock_pins_over {limit_ps} {
  set over {}
  set pins [all_registers -clock_pins]
  if {![llength $pins]} {
    error "eco: no register clock pins found"
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "eco: no slew at clock pin [get_full_name $pin]"
    }
    if {$slew > $limit_ps} {
      lappend over $pin $slew
    }
  }
  return $over
}
