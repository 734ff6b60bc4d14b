# Power grid of bsync (openroad flow/pdn.tcl)

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)/pdn
file mkdir $out

read_db $::env(BUILD_DIR)/floorplan/$top.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails on every row, M5 straps every 2.7 um that also run over the
# macros, an M8 mesh every 7.2 um, and M9 straps every 10.8 um that are the
# block's supply pins. Signals keep M6 and M7: M5 reaches M8 through stacked
# vias only. The pitches follow from the shift tables' current density (plan,
# Power grid and IR drop). The M5 offset keeps every strap at least 150 nm from
# the bank and table pins, which are 24 nm deep on the macros' edges, so that
# no strap stands over a pin's via access.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.084
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches and stack height above M5
# pdngen packs V6 cuts 34 nm apart where the rules ask for 45, and V8 cuts too
# close for the GDS check, so both arrays get an explicit pitch. The M5 to M8
# stacks take eight rows at most: filling the M8 strap, their upright M6 pads
# stood 1.5 um tall against the 640 nm M6 allows, and the end V7 cuts had no
# M7 beyond them. Eight rows give 600 nm pads and 11 nm of M7 past each V7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# Their supply pins are horizontal M4 bars across the whole macro, which the
# M5 straps cross.
foreach master {fakeram_256x128 fakeram7_64x28} {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo {0.972 0.972 0.972 0.972}
  add_pdn_connect -grid $master -layers {M4 M5}
}

pdngen

# Every supply pin on its net, every net joined to its pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "pdn: $open_pins supply pins unconnected"
}

# M8 and M9 have no resistance in the kit's data, which stops the drop
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.unconnected.rpt
}

write_db $out/$top.odb
