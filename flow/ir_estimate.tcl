# Static IR-drop estimate of bsync (openroad flow/ir_estimate.tcl)
#
# An estimate, not the sign-off figure. Each supply net is fed over its M9
# pins, as sign-off feeds it, and each instance draws the power that an
# earlier sign-off run's workload gave it (IR_POWER, that run's
# power/instances.tsv), plus the macro powers that sign-off adds. IR_DB is a
# database with cells and a grid; IR_OUT receives the voltage and current
# files of each net (IR_NETS, default VDD and VSS).
#
# To judge a new grid before placement, strip the grid off a placed database
# (IR_STRIP names the copy to write), lay the new grid on that copy with
# flow/pdn.tcl as if it were the floorplan, and estimate the result.

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Strip the grid
if {[info exists ::env(IR_STRIP)]} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] { odb::dbBTerm_destroy $port }
  }
  write_db $::env(IR_STRIP)
  exit
}

set out $::env(IR_OUT)
file mkdir $out

# Layer resistance
# The kit gives M8 and M9 no resistance, and sign-off reads them at 0.401 ohm
# a square. set_layer_rc needs Liberty's units, so the layers are set directly.
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "ir_estimate: %-3s %.3f ohm" $layer [[$tech findLayer $layer] getResistance]]
}

# Layer what-if
# IR_SCALE lists layer factor pairs, such as {M5 0.01}, to see how much of
# the drop a layer carries.
if {[info exists ::env(IR_SCALE)]} {
  foreach {layer factor} $::env(IR_SCALE) {
    set layer [$tech findLayer $layer]
    $layer setResistance [expr {[$layer getResistance] * $factor}]
    puts "ir_estimate: [$layer getName] scaled by $factor"
  }
}

# Instance power
set macro_mw [dict create fakeram_256x128 3.5 fakeram7_64x28 0.6]
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set total 0.0
set unmatched 0.0
set missing 0
set file [open $::env(IR_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![dict exists $insts $name]} {
    incr missing
    set unmatched [expr {$unmatched + $watts}]
    continue
  }
  if {[dict exists $macro_mw $cell]} {
    set watts [expr {$watts + [dict get $macro_mw $cell] * 1e-3}]
  }
  set_pdnsim_inst_power -inst [[dict get $insts $name] getName] -power $watts
  set total [expr {$total + $watts}]
}
close $file
puts [format "ir_estimate: %.2f mW on the instances, %d names with %.2f mW not in the database" \
  [expr {$total * 1e3}] $missing [expr {$unmatched * 1e3}]]
if {$total <= 0.0 || $unmatched > 0.01 * ($total + $unmatched)} {
  error "ir_estimate: the power file does not fit this database"
}

# Analysis
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set nets {VDD VSS}
if {[info exists ::env(IR_NETS)]} {
  set nets $::env(IR_NETS)
}
foreach net $nets {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv
}

# Worst pin of each net
foreach net $nets {
  set supply [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set worst -1.0
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    set drop [expr {abs($supply - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name at $x $y"
    }
  }
  close $file
  if {$worst < 0} {
    error "ir_estimate: no pin voltages for $net"
  }
  puts [format "ir_estimate: %s worst drop %.1f mV, %.2f%% of 0.7 V, at %s (estimate; limit 2.5%%)" \
    $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
}
