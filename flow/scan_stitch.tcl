# Scan chain stitching by placement, sourced after global placement
# The clock tree stage cuts the chains again by clock leaf (scan_reorder.tcl).

set stitch_block [ord::get_db_block]
set stitch_chains $::env(SCAN_CHAINS)

proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instance names as the netlist spells them, without the database's escapes
proc stitch_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc stitch_is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# The flop that a synchronizer's first stage feeds, through at most a few
# gates (the synchronous clear), or "" if it feeds anything else
proc stitch_next_stage {inst} {
  set found {}
  set pending [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match SDF* [[$sink getMaster] getName]]} {
        lappend found $sink
        continue
      }
      set output [$sink getFirstOutput]
      if {$output eq "NULL" || $depth >= 3} {
        return ""
      }
      lappend pending [list [$output getNet] [expr {$depth + 1}]]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Units to order
# A synchronizer's first stage travels with its second stage, so that its
# output reaches only the next stage and no chain ends on it.
set stitch_flops {}
foreach inst [$stitch_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend stitch_flops $inst
  }
}
set stitch_first {}
foreach inst $stitch_flops {
  foreach pattern [regexp -all -inline {\S+} $::env(SCAN_SYNC_FIRST)] {
    if {[string match $pattern [stitch_name $inst]]} {
      set next [stitch_next_stage $inst]
      if {$next eq ""} {
        error "scan: synchronizer stage [stitch_name $inst] does not feed exactly one flop"
      }
      dict set stitch_first [$inst getName] $next
    }
  }
}
set stitch_second [dict values $stitch_first]
set stitch_units {}
foreach inst $stitch_flops {
  if {$inst in $stitch_second} continue
  set members [list $inst]
  if {[dict exists $stitch_first [$inst getName]]} {
    lappend members [dict get $stitch_first [$inst getName]]
  }
  lappend stitch_units [concat [stitch_center $inst] [list $members]]
}

# Order
# The units are cut by x into one slice per chain, west first. Each chain
# climbs the west half of its slice and comes down the east half, so both
# ends lie at the south edge, next to the scan pins.
set stitch_units [lsort -integer -index 0 $stitch_units]
set stitch_total [llength $stitch_units]
set stitch_order {}
for {set chain 0} {$chain < $stitch_chains} {incr chain} {
  set first [expr {$chain * $stitch_total / $stitch_chains}]
  set last [expr {($chain + 1) * $stitch_total / $stitch_chains - 1}]
  set slice [lrange $stitch_units $first $last]
  set middle [expr {[llength $slice] / 2}]
  set up [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
  set flops {}
  foreach unit [concat $up $down] {
    lappend flops {*}[lindex $unit 2]
  }
  lappend stitch_order $flops
}

# Scan pins, taken west to east where they are already placed
set stitch_bterms {}
foreach bterm [$stitch_block getBTerms] {
  dict set stitch_bterms [string map {\\ {}} [$bterm getName]] $bterm
}

proc stitch_port {name} {
  if {![dict exists $::stitch_bterms $name]} {
    error "scan: no port $name"
  }
  return [dict get $::stitch_bterms $name]
}

proc stitch_port_x {name} {
  set box [[stitch_port $name] getBBox]
  return [$box xMin]
}
set stitch_ports {}
for {set chain 0} {$chain < $stitch_chains} {incr chain} {
  lappend stitch_ports [list [stitch_port_x "$::env(SCAN_IN)\[$chain\]"] $chain]
}
set stitch_ports [lsort -integer -index 0 $stitch_ports]

# Chain input: the port's net, or the output of its port buffer
proc stitch_input_net {name} {
  set net [[stitch_port $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [stitch_is_buffer $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Chain output: the RTL ties scan_out low. Where a buffer between the tie cell
# and the port already exists, it takes the last flop instead. Otherwise the
# port gets a net and a buffer of its own, because one tie cell may serve many
# constant pins.
proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc stitch_output {name source_net} {
  set bterm [stitch_port $name]
  set net [$bterm getNet]
  set driver [stitch_driver $net]
  while {$driver ne "" && [stitch_is_buffer $driver]} {
    set input [[$driver findITerm A] getNet]
    set upstream [stitch_driver $input]
    if {$upstream eq "" || ![stitch_is_buffer $upstream]} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $source_net
      stitch_drop_tie $input
      return
    }
    set driver $upstream
  }
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $::stitch_block $master "${name}_scan_buffer"]
  set port_net [odb::dbNet_create $::stitch_block "${name}_scan"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  if {$driver ne ""} {
    lassign [stitch_center $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  stitch_drop_tie $net
}

# A tie cell's net that feeds nothing more goes, with the tie cell
proc stitch_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch
set stitch_report [open $::env(BUILD_DIR)/scan/chains.txt w]
puts $stitch_report "# chain position flop (every SDFH and SDFL inverts: SI to QN)"
foreach flops $stitch_order port $stitch_ports {
  set chain [lindex $port 1]
  set source [stitch_input_net "$::env(SCAN_IN)\[$chain\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    puts $stitch_report "$chain $position [stitch_name $inst]"
    incr position
  }
  stitch_output "$::env(SCAN_OUT)\[$chain\]" $source
  puts "scan: chain $chain has $position flops"
}
close $stitch_report
