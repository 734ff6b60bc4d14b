Route 7: the release build, from an empty build folder to sign-off
===================================================================

A fresh clone of commit 38bad39 with an empty build folder ran ``make route`` (08:15 to
09:21, 66 minutes: synthesis to detailed routing). Every stage's input hash was the same
as route 6's, and every stage report of route 7 gives route 6's figures (cells, area,
slack, overflow, DRC); the databases differ in a few bytes of their files. The timing ECO
and everything after it ran with the flow of commits ba100c4 and 3a62656, which change
only the ECO stage's scripts and settings (``flow/eco*.tcl``, the ECO part of
``flow/backend.mk``); sign-off and the own checks ran at eff7237, which changes only
``signoff/pending``. ``runs/release-1.0.rst`` gives the sign-off runs.

==================  ==========  ==========  ===========  ========  ========
Stage               Setup WNS   Hold WNS    Violations   Cells     Area um2
                    slow        fast
==================  ==========  ==========  ===========  ========  ========
clock tree          -1.2 ps     +10.0 ps                 58,781    9,952.7
global route        -3.5 ps     +0.9 ps     overflow 0   59,487    10,073.8
detailed route      +0.1 ps     -6.9 ps     0            59,487    10,073.8
ECO round 1         -3.6 ps     +6.8 ps     0            59,649    10,086.8
ECO round 2         +9.8 ps     +6.8 ps     0            59,661    10,087.8
==================  ==========  ==========  ===========  ========  ========

The routed rows are the ECO stage's own timing on extracted parasitics, every mode at each
corner in a session of its own (``build/bsync/eco/eco.txt``); the clock-tree and
global-route rows are the stages' estimates (the hold column there is the stage's worst over its
scenes). Sign-off on the final database: setup +9.78 ps (func_25g, slow corner), hold
+1.27 ps (scan_shift, fast corner).

The electrical class
--------------------

Route 6's sign-off found 25 slew misses at the slow corner (26 at the typical) on two
nets, and 24 clock pins over 60 ps at the typical corner. Each of the flow's repairs
(placement, clock tree, global route, the ECO's first form) had left them.

- Signal nets. The inverted ``scan_mode`` net (``_20510_``, an INVx1 at (134, 128) um
  driving the head's test muxes at the west edge and the AXI clock's test mux in the
  north-east, about 270 um of wire, 0.518 ns extracted) and the ``scan_en`` net of bank
  channel 3 (``net3013``, 29 SE pins and three buffers, 0.361 ns extracted). Both carry a
  value fixed by case analysis in every mode: func_25g and func_12g5 hold ``scan_mode``
  and ``scan_en`` at 0, scan_shift holds both at 1. The resizer does not repair a constant
  net, while sign-off judges its slew. Placement already frees both ports for its own
  repair; the later stages did not, and the nets grew long after placement. With the ports
  freed and every other net held by dont_touch, ``repair_design`` repaired both nets on
  placement estimates (2 nets, 4 buffers, 1 cell resized). The placement estimate of the
  ``scan_en`` net's slew was 0.178 ns against 0.361 ns extracted, so the repair takes a
  margin of 60%.
- Clock pins. The tree's leaf buffer ``clkbuf_leaf_15_clk_in`` (BUFx24 at x = 165 um)
  drove 31 registers, 12 of them 40 um away in bank channel 4 (110.7 ps at the typical
  corner). ``clkbuf_leaf_30_clk_in`` drove 30 registers in the same way, 12 of them in bank
  channel 4 (66 ps). A BUFx12f at the centre of each far group drives that group.

The ECO's timing now counts these misses in every round: slew, capacitance and fanout
limits in every scene, and clock-pin slew at the typical corner. It did so on route 6's
routed database and on route 7's, where round 0 found the 25 and 26 slew misses and the
24 clock pins that sign-off had reported on route 6. A round with any such miss starts
with an electrical session (``flow/eco_electrical.tcl``). Round 0 of route 7 counted 271
violating endpoints and pins in all: 19 hold endpoints, 24 clock pins and the slew misses
of every mode and corner.

The timing ECO
--------------

``build/bsync/eco/eco.txt``; 3,207 s, two repair rounds.

- Round 1, electrical session (896 s): the two signal nets and the two clock nets above;
  7 cells added or resized, 11 nets routed again, 0 DRC. Setup session: nothing failed
  (+0.1 ps). Hold session (864 s): scan_shift -6.5 ps at the fast corner before; 156 cells,
  312 nets routed again, every hold figure met. Round 1's timing then found func_25g setup
  -3.6 ps at 7 endpoints at the slow corner, from hold buffers on paths with little setup
  margin, as on route 6.
- Round 2, setup session (817 s): setup repaired to its 10 ps margin (4 cells resized, 11
  buffers inserted, 7 pin swaps, 1 clone; 16 cells changed, 45 nets routed again), +9.8
  ps after. Hold session: nothing failed. Round 2's timing: no violating endpoint and no
  pin over a limit in any mode at any corner.

The same stage, run first on route 6's routed database (4 threads, while route 7 was
routed), gave the same reports, cell counts and slacks session by session. Its copy at
the end went to the last session's own file: each session's settings go through the
environment, ECO_OUTPUT among them, so the stage's output path had been overwritten. The
first ``make -j4 signoff`` on route 7 (at ba100c4) therefore stopped at the fill stage
with no ECO database. 3a62656 keeps the path, and the second ``make -j4 signoff`` ran the
stage again from the routed database, with the same result.

Final database
--------------

59,661 cells (from synthesis 51,014, hold repair 4,125, slew and load repair 3,088,
clock tree 749, port buffers 440, setup repair 240, other 5; ``build/bsync/final/size.txt``),
10,087.8 um2 of cells, 2.49% SLVT. The layout picture is ``runs/route-7.png``, the units
picture ``runs/units.png``, and the worst paths ``runs/route-7-paths.txt``.
