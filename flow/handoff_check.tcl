# Hand-off views read back as the chip reads them (openroad flow/handoff_check.tcl)
#
# HANDOFF_CHECK is abstract (the LEF with the timing model of HANDOFF_MODE at
# HANDOFF_CORNER, on the kit's technology alone, under a small top) or netlist
# (the netlist with physical-only cells on the kit's cells). The session
# prints a FAIL line for each finding and stops with an error, or prints one
# PASS line.

set top $::env(DESIGN_NAME)
set views $::env(BUILD_DIR)/handoff
set work $views/checks
set check $::env(HANDOFF_CHECK)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {what} {
  if {$::failures} {
    error "handoff check: $::failures findings in $what"
  }
  puts "PASS $what"
}

# Reads a view and fails on any warning or error the reader gives
proc read_view {command file} {
  if {[catch {tee -quiet -variable log [list {*}$command $file]} message]} {
    fail "[file tail $file] does not load: $message"
    return
  }
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log] {
    fail "[file tail $file]: $line"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline of the final layout
set def [open $::env(BUILD_DIR)/final/$top.def]
set header [read $def 20000]
close $def
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units] ||
    ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $header -> die_x die_y]} {
  error "handoff check: no outline in the final DEF"
}
set die_width [expr {double($die_x) / $def_units}]
set die_height [expr {double($die_y) / $def_units}]

if {$check eq "netlist"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  read_view read_verilog $views/$top.physical.v
  if {[catch {link_design $top} message]} {
    fail "$top.physical.v does not link: $message"
    finish "netlist"
  }

  # Cells by kind, and every supply pin on its net
  set physical_masters {}
  set physical 0
  set logical 0
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          incr open_supplies
        }
      } else {
        incr signal
      }
    }
    if {$signal || [$master isBlock]} {
      incr logical
    } else {
      incr physical
      dict incr physical_masters [$master getName]
    }
  }
  puts "netlist: $logical logic cells and macros, $physical physical-only cells ($physical_masters)"
  if {!$physical} {
    fail "$top.physical.v has no fill or tap cells"
  }
  if {$open_supplies} {
    fail "$top.physical.v: $open_supplies supply pins unconnected"
  }

  # The netlist without them holds the same logic cells and none of the others
  set file [open $views/$top.v]
  set text [read $file]
  close $file
  set instances [regexp -all -line {^\s+[A-Za-z][A-Za-z0-9_]*\s+\S+\s*\(} $text]
  if {$instances != $logical} {
    fail "$top.v has $instances instances against $logical logic cells and macros in $top.physical.v"
  }
  foreach master [dict keys $physical_masters] {
    if {[regexp -line "^\\s+$master\\s" $text]} {
      fail "$top.v still holds $master"
    }
  }
  finish "netlist: $top.v with $instances cells, $top.physical.v with $physical more (fill, taps)"
  exit
}

# Abstract and timing model
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model $views/${top}_${mode}_$corner.lib
read_lef $::env(TECH_LEF)
read_view read_lef $views/$top.lef
read_view read_liberty $model
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$top.lef has no macro $top"
  finish "abstract"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
  fail "$top is of class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
  fail [format "outline %.3f x %.3f um against the layout's %.3f x %.3f" $width $height $die_width $die_height]
}

# Signal pins on their sides, as the interface specification places them
set sides {
  west {rx_clk25 rx_clk12 phy_data*}
  north {core_rst_n mac_* aclk aresetn s_axi_*}
  east {ldpc_*}
  south {scan_*}
}
set lef_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    set expected [dict get {VDD POWER VSS GROUND} $name]
    if {$type ne $expected} {
      fail "supply pin $name is $type, not $expected"
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    puts "supply pin $name: [llength $boxes] straps on M9"
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set side ""
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set on [dict create \
      west [expr {[$box xMin] == 0}] \
      east [expr {abs([um [$box xMax]] - $width) < 1e-3}] \
      south [expr {[$box yMin] == 0}] \
      north [expr {abs([um [$box yMax]] - $height) < 1e-3}]]
    if {$side eq "" || ![dict get $on $side]} {
      fail "pin $name lies off its side ($side) at [um [$box xMin]] [um [$box yMin]]"
    }
    dict lappend pin_layers "$side $layer" $name
  }
}
dict for {key names} $pin_layers {
  puts "pins $key: [llength $names]"
}

# Obstructions: the outline on M1 to M7
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer
  if {$layer in {M1 M2 M3 M4 M5 M6 M7} &&
      ([$box xMin] != 0 || [$box yMin] != 0 ||
       abs([um [$box xMax]] - $width) > 1e-3 || abs([um [$box yMax]] - $height) > 1e-3)} {
    fail "obstruction on $layer is not the outline"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructed $layer]} {
    fail "no obstruction on $layer"
  }
}
if {[dict exists $obstructed M9]} {
  fail "obstructions on M9, where the chip joins the supply pins"
}
puts "obstructions: $obstructed"

# Model ports against the abstract's pins
set cell [lindex [get_lib_cells ${top}_${mode}_$corner/$top] 0]
if {$cell eq ""} {
  fail "$model has no cell $top"
  finish "abstract"
}
set ports {}
set buses {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set high 0
    while {[$members has_next]} {
      set member [$members next]
      regexp {\[(\d+)\]$} [$member name] -> bit
      set high [expr {max($high, $bit)}]
      dict set ports [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
    dict set buses [$port name] [list $high [sta::liberty_port_direction $port]]
  } else {
    dict set ports [$port name] [sta::liberty_port_direction $port]
  }
}
$iterator finish
dict for {name direction} $lef_pins {
  if {![dict exists $ports $name]} {
    fail "pin $name of the abstract is not in the model"
  } elseif {[dict get $ports $name] ne $direction} {
    fail "pin $name is [dict get $ports $name] in the model and $direction in the abstract"
  }
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of the model is not in the abstract"
  }
}

# Arcs: every port against the clock that times it in this mode
# The pins without arcs are those that the mode or the design leaves without
# a path: the scan controls held low in function, the reserved descriptor
# bits that nothing reads, and the response bits tied low.
set rate_clock [dict get {func_25g rx_clk25 func_12g5 rx_clk12} $mode]
set clock_pins {rx_clk25 rx_clk12 aclk scan_clk}
set untimed {scan_en scan_mode {mac_desc_data\[5[7-9]\]} {mac_desc_data\[6[0-3]\]} {s_axi_bresp\[0\]} {s_axi_rresp\[0\]}}
set arcs {}
foreach set [$cell timing_arc_sets] {
  set from [$set from]
  set from [expr {$from eq "NULL" ? "" : [$from name]}]
  dict lappend arcs [[$set to] name] "$from:[$set role]"
}
set counted {}
dict for {name direction} $ports {
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set held 0
  foreach pattern $untimed {
    if {[string match $pattern $name]} {
      set held 1
    }
  }
  if {$name in $clock_pins} {
    set clock $name
    set needed {":max clock tree path" ":min clock tree path"}
  } elseif {$held} {
    if {[llength $found]} {
      fail "$name, held or unused in $mode, has arcs: $found"
    }
    dict incr counted untimed
    continue
  } else {
    set clock [expr {[string match s_axi_* $name] || $name eq "aresetn" ? "aclk" : $rate_clock}]
    if {$name in {mac_clk ldpc_clk}} {
      set needed [list "$clock:combinational"]
    } elseif {$direction eq "output"} {
      set needed [list "$clock:Reg Clk to Q"]
    } elseif {$name in {core_rst_n aresetn}} {
      set needed [list "$clock:setup"]
    } else {
      set needed [list "$clock:setup" "$clock:hold"]
    }
  }
  foreach arc $needed {
    if {$arc ni $found} {
      fail "$name has no arc '$arc' in $mode at $corner (has: [lsort -unique $found])"
    }
  }
  dict incr counted $clock
}
puts "model ports by clock: $counted"

# A small top with one instance, timed as the chip would time it
set verilog [open $work/top.$mode.$corner.v w]
puts $verilog "module chip ("
puts $verilog "  [join [concat [dict keys [dict filter $ports script {name direction} {expr {![regexp {\[} $name]}}]] [dict keys $buses]] {, }]);"
dict for {name direction} $ports {
  if {![regexp {\[} $name]} {
    puts $verilog "  $direction $name;"
  }
}
dict for {name bus} $buses {
  lassign $bus high direction
  puts $verilog "  $direction \[$high:0\] $name;"
}
set connections {}
foreach name [concat [dict keys [dict filter $ports script {name direction} {expr {![regexp {\[} $name]}}]] [dict keys $buses]] {
  lappend connections ".$name\($name\)"
}
puts $verilog "  $top u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $work/top.$mode.$corner.v
if {[catch {link_design chip} message]} {
  fail "a top with $top does not link: $message"
  finish "abstract"
}
set block [ord::get_db_block]
set instance [$block findInst u_block]
foreach iterm [$instance getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    fail "u_block/[[$iterm getMTerm] getName] is not connected in the top"
  }
}

# Clocks at the top's pins, the forwarded clocks at the block's, and every
# data pin of the top against the clock of its block pin. Every clock runs
# in a functional mode, scan_clk at the period that the block's constraints
# give it there.
foreach {clock period} {rx_clk25 1000 rx_clk12 2000 aclk 2000 scan_clk 1000} {
  create_clock -name $clock -period $period [get_ports $clock]
}
foreach forwarded {mac_clk ldpc_clk} {
  create_generated_clock -name $forwarded -source [get_ports $rate_clock] -divide_by 1 [get_pins u_block/$forwarded]
}
set_propagated_clock [all_clocks]
foreach {clock pattern} [list aclk {s_axi_* aresetn} mac_clk {mac_*} ldpc_clk {ldpc_*} $rate_clock {core_rst_n phy_data* scan_in* scan_out*}] {
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {$name in {mac_clk ldpc_clk}} continue
    if {[dict get $ports $name] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}
tee -quiet -variable setup {check_setup -verbose -no_clock -loops -generated_clocks}
foreach line [split [string trim $setup] \n] {
  if {[string trim $line] ne ""} {
    fail "top with the model: $line"
  }
}

# Unconstrained endpoints apart from the forwarded clocks and the untimed pins
tee -quiet -variable endpoints {check_setup -verbose -unconstrained_endpoints}
foreach line [lrange [split [string trim $endpoints] \n] 1 end] {
  set name [string trim $line]
  set held [expr {$name in {mac_clk ldpc_clk}}]
  foreach pattern $untimed {
    if {[string match $pattern $name] || [string match u_block/$pattern $name]} {
      set held 1
    }
  }
  if {!$held} {
    fail "top with the model: unconstrained endpoint $name"
  }
}
foreach pin [list u_block/phy_data\[0\] u_block/mac_desc_valid u_block/s_axi_awvalid] {
  if {![llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
    fail "no setup check at $pin under the top"
  }
}
set latency [get_property [get_pins u_block/mac_clk] arrival_max_rise]
puts [format "top with the model: mac_clk leaves the block %.1f ps after %s at its pin" $latency $rate_clock]
finish "abstract and model $mode $corner: [dict size $lef_pins] pins, outline $width x $height um"
