Release 1.0: make signoff end to end at the release commit
===========================================================

Release 1.0 is commit 1c0b4f3. In this checkout at that commit, with an empty build
folder, one ``make -j4 signoff`` built every stage from synthesis to the filled GDS and
ran the sign-off command, the clock report, the hand-off views and the project's own
checks: 23 December, 19:37:32 to 22:56:52 UTC, 11,960 s (``time``: real 199 min 20 s,
user 991 min 41 s). No stage had run before in that folder.

The database it built is route 7's (``runs/route-7.rst``): every stage report gives route
7's figures (below), the final database has 59,661 cells and 10,087.8 um2 of cell area,
the sign-off command's figures are route 7's to the last digit, and the layout picture
and the unit picture that the final stage drew are byte for byte ``runs/route-7.png`` and
``runs/units.png``. The flow files at
1c0b4f3 are those of eff7237, where route 7 was first signed off in steps (``Earlier runs
on route 7`` below), except the idle-power check, which at 1c0b4f3 also runs on the
netlist form of mutants 94 and 108, and ``signoff/pending``.

The end-to-end run (1c0b4f3)
----------------------------

Stage ends, from the files each stage wrote last (UTC):

==================  ========  =============================================================
Stage               Ended     Figures
==================  ========  =============================================================
synthesis           19:38:37  51,030 cells
scan, floorplan,    19:41:58
grid, global place
placement           19:51:34
clock tree          20:03:49  setup -1.2 ps slow, hold +10.0 ps fast; 58,781 cells
global route        20:30:51  setup -3.5 ps slow, hold +0.9 ps fast; overflow 0; 59,487 cells
detailed route      21:07:04  0 DRC and 0 antenna violations, 0 unrouted nets
timing ECO          22:11:27  2 rounds, 3,862 s: setup +9.8 ps slow, hold +6.8 ps fast;
                              59,661 cells, 10,087.8 um2
fill and GDS        22:16:45
checks              22:56:52  reset, clock report, hand-off, sign-off command, scan shift,
                              rate switch, SLVT share, idle power
==================  ========  =============================================================

The clock-tree, global-route and ECO figures are the stages' own reports
(``build/bsync/cts/timing.*.txt``, ``build/bsync/grt/timing.*.txt``,
``build/bsync/eco/eco.txt``) and equal route 7's.

``make`` ended with exit status 2 because one part failed, the clock report (the
insertion row of ``signoff/pending``); every other part passed::

   PASS command
   FAIL clock-report (see build/signoff/clock-report.log)
   PASS handoff
   PASS check-xreset
   PASS check-rate-switch
   PASS check-scan-shift
   PASS check-vt-share
   PASS check-idle-power
   SIGNOFF PASS bsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off command (the end-to-end run)
-------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  bench        18 of 18 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  crossings    13 of 13 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  power        5 of 5 items passed, 527 s
   PASS  placement    4 of 4 items passed, 552 s
   PASS  grid         7 of 7 items passed, 561 s
   PASS  electrical   19 of 19 items passed, 659 s
   PASS  parasitics   3 of 3 items passed, 662 s
   PASS  corners      14 of 14 items passed, 665 s
   PASS  slack        60 of 60 items passed, 666 s
   PASS  macros       11 of 11 items passed, 722 s
   PASS  ir           2 of 2 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  constrained  26 of 26 items passed, 1163 s
   PASS  clocks       21 of 21 items passed, 1163 s
   PASS  exceptions   3 of 3 items passed, 1164 s
   PASS  sdc          32 of 32 items passed, 1164 s
   PASS  routing      6 of 6 items passed, 1269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_cycles=14544 bench_handoff_samples_per_cycle=25 bench_detect_latency_cy
   cles=9 bench_handoff_latency_cycles=5 bench_lock_latency_cycles=705 synth_cells=51030 
   die_area_um2=41263 core_area_um2=39424 cell_area_um2=10088 wire_length_um=4.0868e+05 p
   ower_mw=73.414 period_ns=1 setup_slack_ns=0.009779 hold_slack_ns=0.001272 timed_endpoi
   nts=72900 exceptions=24 excepted_endpoints=602 max_delays_ns=7.5

The mutants check drew the same survivors as before, 94 and 108 (control), and its
notes say so; the rtl check compared 36,381 points, 8 of them by 20,000 random cycles
rather than by proof (``u_syndrome.u_weight.row_count``), with ``scan_en`` held at 0.

Own checks (the end-to-end run, the final database and its SPEF)
----------------------------------------------------------------

- clock report (``make clock-report``): FAIL. core_clk insertion 400.7 ps at the slow
  corner against 350 ps (400.4 ps in func_12g5); typical 318.4 and 318.7 ps and fast
  277.9 and 278.4 ps pass. Skew 61.8, 46.6 and 40.6 ps (limit 80), port-register spread
  17.1, 16.1 and 15.8 ps (limit 25), duty-cycle distortion 1.1, 0.7 and 0.8 ps in
  func_25g and 0.5, 0.8 and 1.3 ps in func_12g5 (limit 2), slow, typical and fast.
- hand-off: PASS, every view read back (abstract LEF and six Liberty models, 453 pins and
  a 285.12 x 144.72 um outline, in fresh OpenROAD sessions; the netlist, 59,672 cells,
  and with fill and taps; each mode's SDC alone in OpenSTA on the netlist and SPEF with
  every endpoint constrained; the GDS in KLayout, 285.120 x 144.720 um, every pin
  labelled).
- four-state reset: PASS, outputs known from 2,511.7 ps in each of three reset orders;
  both bad inputs failed as expected.
- rate switch: PASS on the RTL and with the slow and the fast SDF, 10 offsets each; every
  core_clk phase at least 501.3 ps (slow SDF) and 501.5 ps (fast SDF), switches within
  3.19 rx_clk12 cycles; both bad inputs failed as expected.
- scan shift: PASS, 11,546 of 11,546 scan flops on 16 chains, 3 lockup latches, chain
  order compared with the reorder's list; the bad input failed as expected.
- SLVT share: PASS, 1,487 of 59,661 cells (2.49%), limit 35%; the bad input (89.51%)
  failed as expected.
- idle power: PASS, 2.568 mW of 19.142 mW at full load (13.41%), limit 15%; the bad input
  (82.30%) and mutants 94 (33.77%) and 108 (37.65%) in netlist form failed as they must.

- floorplan and scan targets (``make check-layout``, run by hand on the end-to-end run's
  placed database after the run): PASS, 14 of 14 (utilization 51.4% at the floorplan,
  outline, macros, bank row, search region, shift tables, keep-out, pin sides, rate-clock
  pins, signal and supply layers, 16 scan chains of 721 to 725 flops holding all 11,546
  scan flops).

Record (the end-to-end run's database)
--------------------------------------

``signoff run signoff/bsync.toml --record --out build/signoff/record`` at 1c0b4f3 on the
end-to-end run's database, started right after it: 22:57 to 23:16 UTC, 1,131 s. While it
ran, only documents and ``runs/`` were edited in the checkout (commit d0fc1c5)::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file it wrote is byte for byte the ``runs/signoff.csv`` that release 1.0's step 5
below had written, so the commit holds no change to it.

Earlier runs on route 7
-----------------------

Route 7 was first signed off at commit eff7237, built in steps from an empty build folder
in a fresh clone:

1. ``make route`` in a fresh clone of 38bad39 with an empty build folder: 08:15 to 09:21
   UTC, 3,946 s.
2. ``make -j4 signoff`` in that clone at ba100c4 (the new ECO stage): the ECO converged,
   but its last copy went to the last session's own file (``runs/route-7.rst``), and fill
   stopped with no ECO database. Fixed in 3a62656.
3. ``make -j4 signoff`` in that clone at 3a62656, then eff7237: 10:36 to 11:57, 4,846 s.
   The ECO ran again from the routed database (3,207 s), then fill, GDS, the hand-off
   views, the clock report, the own checks and ``signoff run``. The pending list was pulled to eff7237
   at 11:39, after ``signoff run`` had read it. That run gave SIGNOFF FAIL with 25 checks
   passed: slack, clocks and electrical failed only on their pending rows
   ("nothing fails under the pending row ... remove the row"), and lock was not applicable
   in a clone outside the project's folder.
4. ``make -j4 signoff`` at eff7237 in the project's own checkout, on the same build
   folder: 11:57 to 12:19, 1,310 s. Every stage's input hash matched, so make ran no
   stage again: only the parts of ``signoff`` ran (``signoff run``, clock report,
   hand-off, the own checks).
5. ``signoff run signoff/bsync.toml --record --out build/signoff/record`` on the same
   database renewed ``runs/signoff.csv``.

Between 38bad39 and eff7237 only the ECO stage's scripts and settings and
``signoff/pending`` changed, and every stage before the ECO kept its input hash. That
sequence of steps was not one command; the end-to-end run above is.

Sign-off (step 4)
~~~~~~~~~~~~~~~~~

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        18 of 18 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    13 of 13 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 318 s
   PASS  corners      14 of 14 items passed, 320 s
   PASS  slack        60 of 60 items passed, 321 s
   PASS  grid         7 of 7 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  macros       11 of 11 items passed, 462 s
   PASS  power        5 of 5 items passed, 479 s
   PASS  rtl          7 of 7 items passed, 512 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  constrained  26 of 26 items passed, 825 s
   PASS  clocks       21 of 21 items passed, 826 s
   PASS  exceptions   3 of 3 items passed, 826 s
   PASS  sdc          32 of 32 items passed, 826 s
   PASS  routing      6 of 6 items passed, 926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_cycles=14544 bench_handoff_samples_per_cycle=25 bench_detect_latency_cy
   cles=9 bench_handoff_latency_cycles=5 bench_lock_latency_cycles=705 synth_cells=51030 
   die_area_um2=41263 core_area_um2=39424 cell_area_um2=10088 wire_length_um=4.0868e+05 p
   ower_mw=73.414 period_ns=1 setup_slack_ns=0.009779 hold_slack_ns=0.001272 timed_endpoi
   nts=72900 exceptions=24 excepted_endpoints=602 max_delays_ns=7.5

From the report: setup +9.779 ps (func_25g, slow corner,
``u_desc_fifo.read_ptr[0]_copy_reg`` to ``u_syndrome.u_columns.pending[12]_reg``), hold
+1.272 ps (scan_shift, fast corner, ``scan_in[13]`` to a correlator scan input); worst
slew 0.260 ns at the slow corner against 0.32 ns, no pin over a limit; clock-pin slew
50.9 ps at the typical corner against 60 ps; port-register spread 17.0 ps at the slow
corner; IR drop 1.87% on VDD (13.1 mV) and 1.28% on VSS; power 73.41 mW at the typical
corner (54.33 mW in the SRAMs, an estimate from their Liberty); DRC 0, router violations
0, wire 408,684 um. Figures through an SRAM rest on its typical-only views and are
estimates.

Own checks (step 4, the same database and SPEF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS command
   FAIL clock-report (see build/signoff/clock-report.log)
   PASS handoff
   PASS check-xreset
   PASS check-rate-switch
   PASS check-scan-shift
   PASS check-vt-share
   PASS check-idle-power

- clock report (``make clock-report``): FAIL. core_clk insertion 400.7 ps at the slow
  corner against 350 ps (400.4 ps in func_12g5); typical 318.4 ps and fast 277.9 ps
  pass. Skew 61.8, 46.6 and 40.6 ps (limit 80), port-register spread 17.1, 16.1 and
  15.8 ps (limit 25), duty-cycle distortion 1.1, 0.7 and 0.8 ps (limit 2), slow, typical
  and fast, func_25g; func_12g5 within 0.6 ps of these. The clock_report row of
  ``signoff/pending`` gives the cause.
- hand-off: PASS, every view read back (abstract LEF and the six Liberty models in fresh
  OpenROAD sessions, the netlist, each mode's SDC in OpenSTA with the netlist and SPEF
  with every endpoint constrained, the GDS in KLayout: 285.120 x 144.720 um, every pin
  labelled).
- four-state reset: PASS, outputs known from 2,511.7 ps in each of three reset orders;
  both bad inputs failed as expected.
- rate switch: PASS on the RTL and with the slow and the fast SDF, 10 of 10 offsets each;
  every core_clk phase at least 501.3 ps (slow) and 501.5 ps (fast), switches within
  3.19 and 3.12 rx_clk12 cycles; both bad inputs failed as expected.
- scan shift: PASS, 11,546 of 11,546 scan flops on 16 chains, 3 lockup latches, chain
  order compared with the reorder's list.
- SLVT share: PASS, 1,487 of 59,661 cells (2.49%), limit 35%.
- idle power: PASS, 2.568 mW of 19.142 mW at full load (13.41%), limit 15%.

Record (step 5)
~~~~~~~~~~~~~~~

::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote this database's figures to ``runs/signoff.csv`` (setup_slack_ns 0.009779,
hold_slack_ns 0.001272, cell_area_um2 10088, power_mw 73.414, wire_length_um 408684 and
the rest); every other check passed, as in step 4.

Checks again at 719f68d (step 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the third tree build (``runs/route-8.rst``) was set aside, the flow at commit
719f68d is release 1.0's, and its ``make -j4 signoff`` in this checkout, on the same build
folder, matched every stage's input hash and ran only the checks (16:44 to 17:25, 2,453 s).
The idle-power check of that commit also runs on the netlist form of mutants 94 and 108.

::

   SIGNOFF PASS bsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS command
   FAIL clock-report (see build/signoff/clock-report.log)
   PASS handoff
   PASS check-xreset
   PASS check-rate-switch
   PASS check-scan-shift
   PASS check-vt-share
   PASS check-idle-power

- idle power: PASS, 2.568 mW of 19.142 mW at full load (13.41%); the bad input 82.30%;
  mutant 94 (search gate held open) 8.497 of 25.161 mW (33.77%) and mutant 108 (input
  gate held open) 7.677 of 20.390 mW (37.65%), both failing as they must.
- clock report: the same figures as step 4 (insertion 400.7 ps at the slow corner).
