Sign-off 1: first full run, route 3
===================================

``signoff run signoff/bsync.toml --record`` ran on the final database of route 3: flow of
commit 6c4610b through detailed routing, the timing ECO of commit 45851d7 (hold repair at
the fast corner, then routing again from scratch), fill and GDS. The verdict was
SIGNOFF FAIL with 17 checks passed.

::

   SIGNOFF FAIL bsync (not signed off): 17 passed; failed: gatesim, rtl, structure, routing,
   power, ir, drc, lvs, slack, clocks, electrical

Passed: lock, design, bench, coverage, mutants, size, equiv, crossings, placement, macros,
grid, parasitics, corners, constrained, exceptions, sdc and goals. Not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record (first record).

Causes, as far as they were read:

- gatesim, power and ir did not run. The synthesis script splits the ports into bits
  (``splitnets -ports``), so neither netlist has the RTL's bus ports.
- electrical: ``hilomap -singleton`` leaves one tie-low cell for all 229 constant-0 pins,
  and the clock-mux side gates' SE pins see a 7.66 ns slew. The rate-clock pins meet the
  head's gates with no buffer.
- slack: the branch pads of the clock tree were sized on the placement estimate of the
  clock wires. Routed, the branches are 80 to 140 ps apart, which leaves hold misses at
  every corner (scan_shift -189 ps) and 64 setup misses at the slow corner (-11.0 ps).
- routing: 30,504 markers, mostly corner spacing on M2 to M4, which the router's own
  check did not report, and the two shift-table pin violations that the router left.
- drc and lvs: 247 database shapes are missing from the GDS, and the deck reports V1
  enclosure (26,097) and other markers that stock blocks do not have.
- rtl: 180 registers of the RTL have no partner in the netlist, and 3,424 registers' next
  states were not proved equal. The synthesized-to-final equivalence passes.
- structure: two constant response bits and seven reserved descriptor bits are not listed.

Own checks on the same database:

===================  ==========================================================
Check                Result
===================  ==========================================================
four-state reset     pass, every output known from 2,512 ps in all three cases
SLVT share           pass, 1.77%
rate switch          fail, low phases down to 7.0 ps at four of ten offsets
scan shift           fail, chains 3 to 8 lose bits
clock report         insertion 445.1 ps and skew 137.7 ps at the slow corner, fail
idle power           pass, 13.45% of full load (run after the record, see below)
===================  ==========================================================

None of these has been repaired in this run. The fixes named above are for the next run
from synthesis.

The idle-power check did not finish within the run: its gate-level model of the final
netlist, built with every cell kept as a module of its own, was still building after 50
minutes. With the cells inlined the model builds in 3 minutes, and the whole check, with
its damaged copy, took 11 minutes on 3 threads. Idle standard-cell power is 2.573 mW
against 19.130 mW in ``workload25`` (13.45%). The copy with the root gates held open
reads 82.66% and fails as it should.
