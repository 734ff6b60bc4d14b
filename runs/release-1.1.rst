Release 1.1: the second clock plan
==================================

Release 1.1 is commit 22c6fee. It carries the second clock plan (plan, Clock tree, As
built): 16 root gates at their regions' centres, each with a branch level and a leaf level
under it, a two-stage spine on M6 and M7 with a tap buffer per gate, and delay only where
skew, the port window or a forwarded clock needs it. Its timing ECO times every mode and
corner as the sign-off command does (``runs/eco-timing.rst``).

The release build
-----------------

A fresh clone at 22c6fee with an empty build folder ran one ``make -j4 signoff`` on
24 December from 08:54:39 to 11:23:37 UTC (2 h 29 min), and make ended with status 0.

==================  ========  ==========================================================
Stage               Ended     Figures
==================  ========  ==========================================================
synthesis           08:55:05
scan, floorplan,    08:56:44
grid, global place
placement           09:01:33
clock tree          09:06:54  16 gates, 51 branch and 447 leaf buffers, 23 delay
                              buffers, two of them ahead of ``mac_clk``'s output buffer
global route        09:24:17  overflow 0; 103 hold buffers; setup +6.7 ps slow
                              (func_25g), hold +10.0 ps fast; spine nets 77% and 71% on
                              M6 and M7
detailed route      09:52:02  0 DRC, 0 antenna violations, 0 unrouted nets; 60,376
                              cells, 10,143.8 um2
timing ECO          10:32:09  1 round, 2,678 s: the slow session split ``_20510_`` and
                              ``net2946`` (5 cells), the fast one ``net3013`` (1 cell),
                              hold repair 123 cells; then every mode at every corner met
                              with no electrical miss
fill and GDS        10:40:38  60,505 cells, 10,154.5 um2
checks              11:23:37  see below
==================  ========  ==========================================================

The sign-off command inside the make run gave:

::

    SIGNOFF PASS bsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed against the ``runs/signoff.csv`` of the earlier candidate
(below). ``signoff run --record`` on the same database (11:06 to 11:25) then gave
``SIGNOFF PASS bsync: 27 passed`` (record not applicable while recording) and rewrote
``runs/signoff.csv``. Both runs were made in a clone outside the checkout that holds the
lock file, so ``lock`` was not compared there. CI compares it.

==========================  ================================================  ==========
Figure                      Release 1.1                                       Release 1.0
==========================  ================================================  ==========
setup, slow corner          func_25g +15.2 ps, func_12g5 +179.8, scan_shift   +9.78
                            +278.4
hold, fast corner           +2.19 ps (every mode)                             +1.27
cells, cell area            60,505, 10,154.5 um2                              59,661,
                                                                              10,087.8
hold buffers                103 at the global route, 123 cells in the ECO's
                            hold repair
power, typical              73.52 mW (54.32 in the SRAMs, estimate)           73.41
IR drop, VDD                1.87% (13.1 mV)                                   1.87%
==========================  ================================================  ==========

Own checks
----------

Every own check passed in the make run, and each also failed on its bad input.

- Clock report: 54 items pass. core_clk insertion is 344.5 ps at the slow corner,
  273.4 ps typical and 237.5 ps fast (func_25g), skew 51.5, 43.1 and 43.7 ps, port
  registers within 21.9 ps of the mean over all core_clk registers, and duty-cycle
  distortion at most 1.3 ps. ``mac_clk`` reaches its pin 38.7, 30.5 and 25.5 ps after the
  register mean at the slow, typical and fast corners (26.0 ps at the fast corner in
  scan_shift), and ``ldpc_clk`` 22.2, 21.3 and 20.1 ps (20.5 ps in scan_shift), against
  at least 18 ps.
- Hand-off views: pass. Reset: pass, outputs known from 2,511.7 ps. Rate switch: pass.
  Scan shift: pass. SLVT share: 2.44%. Idle power: 14.36% of full load against 15%, and
  mutants 94 and 108 caught at 34.17% and 37.64%.

The forwarded clocks
--------------------

The earlier candidate (below) failed the clock report at the fast corner with ``mac_clk``
17.1 ps after the register mean (17.6 ps in scan_shift). The tree stage had padded the
forwarded clocks to 28 ps on its slow-corner estimate, and ``mac_clk``'s lead was one
delay buffer, which shrinks with every cell at the fast corner. Commit 22c6fee pads them
to 40 ps there, which gave ``mac_clk`` a second delay buffer and left ``ldpc_clk``, whose
lead is mostly its wire to the east edge, without one.

=============================  ==========  ======  =========  =========  ==========
``mac_clk`` after the mean     Tree stage  Global  Extracted  Extracted  Extracted
                               (slow)      route   slow       typical    fast
                                           (slow)
=============================  ==========  ======  =========  =========  ==========
earlier candidate (28 ps)      +29.4       +25.5   +24.7      +20.1      +17.1
release 1.1 (40 ps)            +45.0       +41.9   +38.7      +30.5      +25.5
=============================  ==========  ======  =========  =========  ==========

``ldpc_clk`` read +46.7 ps at the tree stage and +20.1 ps extracted at the fast corner in
both builds, since the placement estimate takes its long wire much slower than extraction.
It is now the closer of the two, 2.1 ps over its limit. The later ``mac_clk`` costs the
MAC inputs, whose input delays count from it: their setup margin in func_25g at the slow
corner went from 70.0 to 54.3 ps, and the MAC outputs' hold margin from 94.3 to 79.7 ps
(hand-off SDC check).

The clock tree
--------------

The latest ``core_clk`` sink in func_25g at the slow corner, with the stage table against
the second plan's budget (``runs/tree-stages.tcl``; ``runs/release-1.1-tree-cts.txt``,
``runs/release-1.1-tree-grt.txt`` and ``runs/release-1.1-tree-final.txt``, the last on the
final database with its extracted parasitics).

======================  ======  ==========  ======  =========
Stage                   Budget  Tree stage  Global  Extracted
                                            route
======================  ======  ==========  ======  =========
head                    77      78.5        80.9    76.4
spine, with its tap     105     221.9       142.0   129.2
gate, with its net      45      42.2        61.8    57.5
two levels below        88      78.1        84.2    81.4
total (latest sink)     315     420.7       368.9   344.5
skew                    65      79.1        54.2    51.5
======================  ======  ==========  ======  =========

The latest sink is 344.5 ps, under the specification's 350 ps (release 1.0: 400.7 ps). The
spine with its tap is 24.2 ps over its budget and the burst-control gate 12.5 ps over its,
since that gate drives eight branch buffers over a region of 113 by 73 um. The tree stage
predicted 420.7 ps and the global route 368.9 ps, so the extracted figure came 76 and 24 ps
earlier. ``runs/tree-2.rst`` gives the same comparison for the earlier builds.

The worst setup path (func_25g, slow, +15.2 ps, ``u_ctrl.cur_state[0]_reg`` to
``u_syndrome.column[107]_reg``) and the worst hold path (func_25g, fast, +2.19 ps) are in
``runs/release-1.1-paths.txt``.

The earlier candidate
---------------------

Release 1.1 was first declared at commit 2b37ab5, and that database gave SIGNOFF PASS
(27 passed, ``--record``) with insertion 343.1 ps and skew 49.9 ps. It was not a release
build and missed one check:

- The build folder started empty at 1be70fa and reached detailed routing (0 DRC). Its
  timing ECO did not converge twice, because eight ``scan_en`` pins of the bank channels
  were at up to 326.8 ps of slew at the fast corner against 320 ps, which the ECO's
  electrical repair did not see (first it ran at the slow corner only, then it loaded both
  corners in one session). Commits 33f8472 and 2b37ab5 made the electrical repair run one
  corner a session, and ``make -j4 signoff`` at 2b37ab5 in the same folder ran the rest.
- The clock report failed ``mac_clk`` at the fast corner (17.1 ps, above).
- The command inside make failed ``record`` against release 1.0's record
  (``excepted_endpoints: 618, recorded as 602``) before ``--record`` renewed it.

Commit 22c6fee changed only the forwarded clocks' padding, and its release build above is
one run from an empty folder. Its ECO took the same single round and split the same three
nets as the candidate's third attempt.

CI
--

``.ci/run`` in a fresh clone of 893f149 with an empty HOME gave ``13 passed, 0 failed`` in
364 s.

Not checked
-----------

- ``lock`` was not compared in the release build's clone (no lock file there); CI
  compares it.
- The finishing stage's own timing report (``bsync/final/final.txt``) loads both corners
  in one session and read func_25g setup at -33.8 ps where the command reads +15.2 ps. It
  is listed as a weakness in the README, and nothing is decided on it.
- Every power, drop and hold figure through an SRAM rests on the typical-only SRAM views
  and is an estimate.
