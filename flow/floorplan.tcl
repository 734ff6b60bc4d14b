# Floorplan of bsync: outline, rows, macros, pins and taps (openroad flow/floorplan.tcl)

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

read_db $::env(BUILD_DIR)/scan/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Areas from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline was fixed at the RTL freeze: a core of 280.80 by 140.40 um, which
# is 52% utilization of the scan netlist of that time. Its sides are multiples of
# 2.16 um, a whole number of rows (0.27), sites (0.054) and M4 tracks (0.048),
# so macros flush with a core edge keep their pins on track. A netlist that
# moves the utilization more than one point away from 52% stops here.
set core_width 280.80
set core_height 140.40
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f%% of a %.2f x %.2f um core" \
  [expr {100.0 * $utilization}] $core_width $core_height]
if {abs($utilization - 0.52) > 0.01} {
  error [format "floorplan: utilization %.2f%%, expected 51 to 53%%" [expr {100.0 * $utilization}]]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pre-lock buffer banks
# Eight banks in a row along the south edge, ending at the east edge. Each pair
# faces a 16 um channel that holds its channel registers: the west bank is
# mirrored so that its pins face east. Pairs abut back to back, because a row
# shorter than 14 um between them would get no tap.
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] fakeram_256x128 instances, expected 8"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set channel 16.0
set pair_width [expr {2 * $bank_width + $channel}]
set row_x0 [expr {$core_x1 - 4 * $pair_width}]
set search_width [expr {$row_x0 - $core_x0}]
if {$search_width < 60.0} {
  error "floorplan: [format %.1f $search_width] um left for the search region, expected about 70"
}

set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set x [expr {$row_x0 + $pair * $pair_width}]
  set orientation MY
  if {$index % 2} {
    set x [expr {$x + $bank_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$bank getName] -location [list $x $core_y0] -orientation $orientation -exact
  incr index
}
set bank_top [expr {$core_y0 + $bank_height}]

# Shift-table SRAMs
# A stack of three in the north-east corner, pins facing west into the
# syndrome unit. The ldpc pins take the east edge between the stack and the banks.
# The tables stand two M4 track pitches apart. Abutted, the lowest read pin
# of each upper table lay 48 nm from the obstruction of the table below,
# short of the 72 nm that M4 needs from wide metal. A gap that is not a
# whole number of pitches puts the pins between tracks.
set table_gap 0.096
set tables [instances_of fakeram7_64x28]
if {[llength $tables] != 3} {
  error "floorplan: [llength $tables] fakeram7_64x28 instances, expected 3"
}
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set y [expr {$core_y1 + $table_gap}]
foreach table $tables {
  set y [expr {$y - $table_gap - $table_height}]
  place_macro -macro_name [$table getName] -location [list [expr {$core_x1 - $table_width}] $y] -orientation R0 -exact
}
set table_bottom $y

# Every macro inside the core, apart from the others and fixed
set macros [concat $banks $tables]
foreach macro $macros {
  set box [$macro getBBox]
  if {[um [$box xMin]] < $core_x0 - 1e-6 || [um [$box yMin]] < $core_y0 - 1e-6 ||
      [um [$box xMax]] > $core_x1 + 1e-6 || [um [$box yMax]] > $core_y1 + 1e-6} {
    error "floorplan: [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$macro getName] overlaps [$other getName]"
    }
  }
  $macro setPlacementStatus FIRM
}

# Rows and taps
# A 1 um keep-out around every macro clears its pin edge for routing and
# leaves the channel rows 14 um wide, enough for taps.
set halo 0.972
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins by edge
source [file dirname [info script]]/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# Report
set report [open $out/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $report [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "search region %.2f um wide" $search_width]
foreach macro $macros {
  set box [$macro getBBox]
  puts $report [format "%s %s %s at (%.3f, %.3f)" [$macro getName] [[$macro getMaster] getName] \
    [$macro getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $out/$top.odb
