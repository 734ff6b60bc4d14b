# Pin sides of bsync, sourced before each pin placement

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]

# Macro edges that bound the east pins
set bank_top 0
set bank_left 1e9
set table_bottom 1e9
foreach inst [$pin_block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set bank_top [expr {max($bank_top, double([$box yMax]) / $pin_dbu)}]
    set bank_left [expr {min($bank_left, double([$box xMin]) / $pin_dbu)}]
  } elseif {$master eq "fakeram7_64x28"} {
    set table_bottom [expr {min($table_bottom, double([$box yMin]) / $pin_dbu)}]
  }
}
set die_box [$pin_block getDieArea]
set die_height [expr {double([$die_box yMax]) / $pin_dbu}]
if {$table_bottom > $die_height} {
  set table_bottom $die_height
}

# Rate clocks
# Both sit together on the west edge, level with the top of the banks, next
# to the glitch-free mux. M4 tracks lie at 0.012 + 0.048k um. A location is
# the pin's centre, so each pin stands half its length inside the edge: at
# the edge itself, half of it lay outside the outline.
set clock_y [expr {0.012 + 0.048 * round(($bank_top - 0.012) / 0.048)}]
place_pin -pin_name rx_clk25 -layer M4 -location [list 0.12 $clock_y] -pin_size {0.24 0.024}
place_pin -pin_name rx_clk12 -layer M4 -location [list 0.12 [expr {$clock_y + 0.96}]] -pin_size {0.24 0.024}

# West: PHY samples
set_io_pin_constraint -pin_names {phy_*} -region left:*

# North: core reset, MAC and AXI4-Lite
set_io_pin_constraint -pin_names {core_rst_n mac_* aclk aresetn s_axi_*} -region top:*

# East: LDPC hand-off, between the banks and the shift-table SRAMs
set_io_pin_constraint -pin_names {ldpc_*} \
  -region [format "right:%.3f-%.3f" [expr {$bank_top + 1.0}] [expr {$table_bottom - 1.0}]]

# South: scan
# The scan pins stay under the correlator, west of the banks. scan_clk sits at
# the west end, the nearest point of the south edge to the mux: placed freely
# it landed 290 um of wire from its pin buffer, and the pin net missed the
# slew limit. M5 tracks lie at 0.012 + 0.048k um.
set scan_clk_x [expr {0.012 + 0.048 * round((12.0 - 0.012) / 0.048)}]
place_pin -pin_name scan_clk -layer M5 -location [list $scan_clk_x 0.12] -pin_size {0.024 0.24}
set_io_pin_constraint -pin_names {scan_mode scan_en scan_in* scan_out*} \
  -region [format "bottom:%.3f-%.3f" 14.0 [expr {$bank_left - 1.0}]]
