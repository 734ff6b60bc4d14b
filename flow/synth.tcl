# Synthesis of bsync for ASAP7 (yosys -c flow/synth.tcl)
yosys -import

set top     $::env(DESIGN_NAME)
set out     $::env(BUILD_DIR)/synth
set libs    $::env(SYNTH_LIB_FILES)
set period  $::env(SYNTH_PERIOD_PS)
file mkdir $out

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# Kit cells and SRAM macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
  read_liberty -lib $lib
}

# RTL
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $assignment
  }
}
read_slang --top $top --threads $::env(SYNTH_THREADS) --ignore-assertions \
  {*}$parameters {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Registers that the RTL marks keep are copies that bound fanout. The
# attribute goes on their driving cells too, or flattening merges the copies.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Generic synthesis, flat
# The state machines keep their encoding and every register its RTL name, so
# equivalence pairs registers by name.
# The coarse steps are spelled out for one change: memory_share must not widen
# the ports of unpacked arrays, or memory_map names each flop after a group of
# words (group_count[0][39]_reg) instead of its RTL element and bit. The
# read ports keep their address register copies: without them the descriptor
# FIFO's read pointer drives its read mux and 41 other loads, and placement
# ended 150 ps short on the syndrome columns.
synth -top $top -flatten -nofsm -noabc -run :coarse
yosys proc
check
flatten

# The low bits of product_last are loaded with constants. Removed, they would
# leave RTL registers without a partner in equivalence, so they stay flops.
setattr -set keep 1 w:u_search.u_detect.product_last %ci1 c:* %i
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $top -flatten -nofsm -noabc -run fine:
opt_clean -purge
tee -o $out/generic_stat.txt stat

# Register names
# Each flop is named after the RTL bit it drives, e.g. u_ctrl.state[2]_reg.
splitnets
autoname t:*DFF* %co1 w:* %i
yosys rename -wire -suffix _reg t:*DFF*

# Read-port address copies
# The copies that memory_dff adds get their register's name and a suffix in
# place of the generated one (read_ptr[0]_$_MUX__A_Y_..._reg).
tee -q -o $out/copies.txt select -list t:*DFF* n:*$*_reg %i
set copies [open $out/copies.txt]
yosys cd $top
foreach line [split [read $copies] \n] {
  set name [string trim $line]
  if {![regexp {^[^/]+/(.+?)_\$.*_reg$} $name -> base]} continue
  yosys rename "[string range $name [expr {[string first / $name] + 1}] end]" "${base}_copy_reg"
}
yosys cd ..
close $copies

# Flops
dfflibmap {*}$liberty {*}$dont_use
opt -undriven -purge

# Logic, mapped for delay against the clock period
abc -D $period {*}$liberty {*}$dont_use
opt_clean -purge

# Constants and feed-throughs
# Each constant pin gets a tie cell of its own: one shared tie cell spans the
# die and gives slews of several nanoseconds. Ports stay buses as in the RTL.
hilomap -locell {*}$::env(SYNTH_TIE_LO) -hicell {*}$::env(SYNTH_TIE_HI)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge
check

# Netlist and reports
tee -o $out/stat.txt stat {*}$liberty
write_verilog -noexpr -noattr -nohex -nodec $out/$top.tmp.v
write_rtlil $out/$top.il
file rename -force $out/$top.tmp.v $out/$top.v
