Release 1.1: the second clock plan
==================================

Release 1.1 is commit 2b37ab5. It carries the second clock plan (plan, Clock tree, As built): 16 root gates at
their regions' centres, each with a branch level and a leaf level under it, a two-stage
spine on M6 and M7 with a tap buffer per gate, and delay only where skew, the port window
or a forwarded clock needs it. Its timing ECO times every mode and corner as the sign-off
command does (``runs/eco-timing.rst``).

How far it got
--------------

The build folder started empty at commit 1be70fa, and one ``make -j4 signoff`` built
synthesis, scan, floorplan, grid, placement, the clock tree, global routing and detailed
routing on 24 December from 04:09:17 UTC. Every later attempt ran in the same folder, where
make found those stages current, because no commit since 1be70fa changes an input of a
stage before the ECO.

==========================  ========  ====================================================
Stage                       Ended     Figures
==========================  ========  ====================================================
synthesis                   04:10:08
scan, floorplan, grid,      04:12:38
global place
placement                   04:20:51
clock tree                  04:29:26  16 gates, 51 branch and 447 leaf buffers, 22 delay
                                      buffers; 59,761 cells after its repair; setup
                                      +10.5 ps slow, hold +10.0 ps fast (placement
                                      estimate)
global route                04:53:57  overflow 0; 103 hold buffers; setup -0.2 ps slow,
                                      hold -1.6 ps (scan_shift, slow); spine nets 77% and
                                      71% on M6 and M7
detailed route              05:26:49  0 DRC and 0 antenna violations, 0 unrouted nets;
                                      60,375 cells, 10,143.7 um2
==========================  ========  ====================================================

The timing ECO did not converge twice:

- At 1be70fa its first timing found eight ``scan_en`` pins of the bank channels at up to
  326.8 ps of slew at the fast corner against 320 ps, over no limit at the slow corner,
  and the electrical repair ran at the slow corner only. The run was stopped in round 2
  (06:10), since that round could not change them.
- Commit 33f8472 added the fast corner to the electrical repair, in the same session as
  the slow one. With both corners loaded, the fast scene's slews differed from its own
  session's: the repair listed two other nets (``_20510_``, ``net2946``) and in round 2
  none, and the same eight pins read -6.8 ps again. That run was stopped in round 2
  (06:56).
- Commit 2b37ab5 runs the electrical repair in one session a corner. ``make -j4 signoff``
  at 2b37ab5 in the same folder (from 07:10) found every stage up to detailed routing
  current and ran the rest.

=====================  ========  =========================================================
Stage at 2b37ab5       Ended     Figures
=====================  ========  =========================================================
timing ECO             07:54     1 round, 2,649 s: the slow session split ``_20510_`` and
                                 ``net2946`` (5 cells), the fast one ``net3013`` (1 cell),
                                 hold repair 113 cells; then every mode at every corner met
                                 with no electrical miss
fill and GDS           07:58     60,493 cells, 10,153.6 um2
checks                 08:28     see below
=====================  ========  =========================================================

**Release 1.1 is therefore not one run from an empty folder at its commit.** The stages up
to detailed routing are the empty-folder run's at 1be70fa, whose inputs are 2b37ab5's,
and the rest ran at 2b37ab5. One ``make signoff`` from an empty folder at 2b37ab5 has not
been run, and it stays open.

Sign-off
--------

The sign-off command in the make run passed every check but ``record``, which compared
the new database with release 1.0's ``runs/signoff.csv`` (``excepted_endpoints: 618,
recorded as 602``). ``signoff run --record`` on the same database (08:00 to 08:23) then
gave:

::

    SIGNOFF PASS bsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and rewrote ``runs/signoff.csv``. Both runs were made outside the checkout that holds the
lock file, so ``lock`` was not compared there; CI compares it.

==========================  ================================================  ==========
Figure                      Release 1.1                                       Release 1.0
==========================  ================================================  ==========
setup, slow corner          func_25g +12.3 ps, func_12g5 +180.2, scan_shift   +9.78
                            +294.3
hold, fast corner           +1.99 ps (func_25g and scan_shift)                +1.27
cells, cell area            60,493, 10,153.6 um2                              59,661,
                                                                              10,087.8
power, typical              73.52 mW (54.32 in the SRAMs, estimate; clock     73.41
                            network 7.65)
IR drop, VDD                1.87% (13.1 mV)                                   1.87%
==========================  ================================================  ==========

Own checks
----------

- Clock report: 51 items pass and 3 fail. core_clk insertion is 343.1 ps at the slow
  corner (func_25g; 343.2 ps func_12g5), 271.9 ps typical and 236.0 ps fast; skew 49.9,
  41.1 and 41.6 ps; port registers within 20.8 ps of the register mean; duty-cycle
  distortion at most 1.3 ps. ``mac_clk`` reaches its pin 17.1 ps after the register
  mean at the fast corner in both functional modes and 17.6 ps in scan_shift, against at
  least 18 ps, so the report fails there (``ldpc_clk`` 21.1 ps). The tree stage padded the
  forwarded clocks to 28 ps after the mean on the slow-corner estimate, and at the fast
  corner that lead shrinks with every other delay.
- Hand-off views: pass. Reset: pass, outputs known from 2,511.7 ps. Rate switch: pass.
  Scan shift: pass. SLVT share: 2.44%. Idle power: 14.36% of full load against 15%; the
  bad input and mutants 94 and 108 (34.17% and 37.64%) fail as they must. ``make`` ended
  with status 2 (clock report, and the command's record check before ``--record``). Each check also failed on its bad input.

The clock tree
--------------

The latest ``core_clk`` sink in func_25g at the slow corner, with the stage table against
the second plan's budget (``runs/tree-stages.tcl``; ``runs/release-1.1-tree-cts.txt`` and
``runs/release-1.1-tree-grt.txt``). The extracted figures are on the routed database with
the ECO's first extraction; the ECO leaves the tree's nets alone.

======================  ======  ==========  ======  =========
Stage                   Budget  Tree stage  Global  Extracted
                                            route
======================  ======  ==========  ======  =========
head                    77      78.5        80.9    76.6
spine, with its tap     105     221.9       142.0   129.1
gate, with its net      45      42.2        61.8    56.5
two levels below        88      78.1        84.2    81.1
total (latest sink)     315     420.7       368.9   343.3
skew                    65      79.1        54.2    49.9
======================  ======  ==========  ======  =========

On the extracted database the latest sink is 343.3 ps, under the specification's 350 ps
(release 1.0: 400.7 ps), and the skew is 49.9 ps. The spine with its tap is 24.1 ps over
its budget and the burst-control gate 11.5 ps over its, since that gate drives eight branch
buffers over a region of 113 by 73 um. The port registers lie from -20.2 to +20.8 ps about
the mean over all 11,378 ``core_clk`` registers (limit 25 ps), and ``mac_clk`` and
``ldpc_clk`` reach their pins 24.7 and 23.3 ps after that mean (at least 18 ps). The final
database gives the same figures (343.1 ps, ``runs/release-1.1-tree-final.txt``).

The tree stage predicted 420.7 ps and the global route 368.9 ps, so the extracted figure
came 77 and 25 ps earlier; ``runs/tree-2.rst`` gives the same comparison for the build at
1ee0a03, which padded to 60 ps and was stopped in its ECO.
