Route 8: the third clock tree build
===================================

core_clk insertion at the slow corner was 400.7 ps on route 7 against the specification's
350 ps. Route 8 is the third build of the tree, made to that figure. It ran the flow of
commit 0dda4a6 in a fresh clone whose build folder held route 7's stages up to placement;
global placement and placement reran, since ``flow/settings.mk`` is one of their inputs,
and gave route 7's placement again (the same legalized wire length, 301,678.1 and
331,674.3 um). One ``make -j4 signoff`` then ran the clock tree, routing, the timing ECO,
finishing, the sign-off command and the project's checks (13:59 to 16:45).

Outcome: the third build missed by more than route 7. Insertion at the slow corner is
438.7 ps and skew 127.3 ps, and the sign-off command fails. The flow went back to route
7's (commit eff7237) after this run; route 8's changes are kept here and in commit 0dda4a6.

Where route 7's time went
-------------------------

``runs/route-7-tree.txt`` is route 7's stage table at the slow corner on the extracted
parasitics (``runs/route-5-tree.tcl``). The latest register, in the syndrome branch, came
at 400.7 ps: 76.8 ps from the pin to the mux output, 57.4 ps in the trunk driver and its
spine, 38.5 ps in the hub, 40.4 ps in two balance buffers, 33.1 ps in the root gate and
154.3 ps in four buffer levels under it. Reading the nets behind those figures:

- The trunk spine, 138 um from the driver beside the mux to the hub, lay on M4
  (18 ohm/um): 2.8 kohm, 26.9 ps of wire and 83 ps of slew at the hub's input, which made
  the hub itself slow. The clock layers were M4 to M7, and the router took the lowest.
- The hub's net went to the root gates in a row beside it, and also to the two
  forwarded-clock buffers of the RTL at the north and east edges, about 200 um of wire
  and 20 of its 28 fF. Those two cells drove nothing: the tree stage moves the
  forwarded clocks' port buffers to the ungated branch and had left them behind.
- The tree builder put three or four buffer levels under each root gate (four under the
  input, search and syndrome gates), with its buffers 40 um apart.

Changes
-------

- ``CLOCK_LAYERS`` is M6-M7. The router gives these layers to the clock nets that reach
  no register directly (trunk, hub, branch levels), and M6 and M7 have 12 ohm/um. The
  leaf nets keep the signal layers. The wire estimate of those nets uses M6 and M7.
- The forwarded-clock buffers left without a load are removed.
- The tree builder spaces its buffers 80 um apart: three buffer levels under every root
  pin.
- A leaf whose farthest register lies more than 30 um from its buffer is split, like a
  leaf with more than 50 ps of slew, for up to three rounds after legalization.

Ideas judged at the tree stage
------------------------------

Each of these built the tree from route 7's placement with flow/cts.tcl and nothing
after it; the figure is the latest core_clk register at the slow corner on the placement
estimate, whose offset from the extracted figure was about +49 ps on route 7 (449.8
against 400.7 ps).

==========================================================  ===========  ==============
Tree                                                        Latest (ps)  Balance target
==========================================================  ===========  ==============
route 7's settings                                          449.8        426.2
buffers 80 um apart                                         437.1        415.5
buffers 120 um apart                                        450.1
sink groups of 50 in 60 um                                  465.1        438.3
buffers 80 um apart, sink groups of 50 in 60 um             496.8        434.7
buffers 80 um apart, sink groups of 20 in 30 um             440.2
buffers 80 um apart, two levels of sink clustering          432.8        (no change)
buffers 80 um apart, forwarded-clock buffers removed        432.8
the same, leaves split beyond 30 um, M6-M7 wire estimate    427.5        415.7
==========================================================  ===========  ==============

A branch builder of the project's own (registers cut into groups of 32 within 50 um by
halving across the longer side, leaf buffers at the groups' centres, grouped the same way
eight to a buffer until the root gate drove at most four) came to 465.4 ps, 460.3 ps with
ten to a buffer, and 483.2 ps with groups of 24 in 40 um: the root gates, ICGx4 cells,
then drove long wires to buffers at their groups' centres. It was not kept.

The global route
----------------

The latest core_clk register of each branch on the global route's parasitics
(``runs/clock-branches.tcl``, func_25g, slow corner):

========================================  ==========  ========  =============
Global route                              Hub output  Latest    Latest branch
========================================  ==========  ========  =============
route 7                                   198.4 ps    459.4 ps  syndrome
third build, without the 30 um split      173.9 ps    497.7 ps  input (leaf 30)
route 8                                   173.7 ps    414.6 ps  input
========================================  ==========  ========  =============

Without the split, the input branch's leaf 30, which joined registers of two bank
channels 44 um apart, got 98 ps of wire on its leaf net; that run was stopped at the
global route. On route 8 every branch but the input branch comes at or under 396.6 ps at
this estimate.

The input branch's root gate in two
-----------------------------------

The input branch's registers stand at the west edge and in the four bank channels. A copy
of its root gate, with the same clock, enable and test enable, took the east half of its
registers by x (898 of 1,804), and the tree was built and globally routed again from route
8's placement. At the tree stage it changed nothing (427.6 against 427.5 ps); at the
global route the input branch came to 385.5 and 372.5 ps behind the two gates against
414.6 ps, and the latest register to 396.7 ps (the syndrome branch) against 414.6 ps.
That build was not routed and is not in the flow.

The routed result
-----------------

``runs/route-8-tree.txt`` is route 8's stage table on the final database and its
extracted parasitics. The trunk and hub did what was asked of them: the trunk driver and
spine take 49.7 ps (57.4 ps on route 7), the hub 34.4 ps (38.5 ps) and its net 14.5 um
(178.1 um), and the hub's output is reached at 160.9 ps against 172.7 ps. The earliest
register comes at 311.4 ps (338.9 ps on route 7), and every branch but the input branch
ends at or under 368.3 ps (syndrome 368.3, search 362.9, burst 358.8, ungated 358.5 ps;
the table's branch list).

The input branch went the other way. Its first buffer drives 17 buffers over 228.7 um of
net, and the one below it 20 over 91.6 um, with 66.0 ps of wire to its farthest leaf and
61.3 ps of slew at its input. Both are nets above the leaves, now on M6 and M7 alone:
every one of their pins needs a stack of vias from M1 to M6, and the 30 um leaf split had
put several more buffers on the second one. The leaf then drove its far group through an
ECO buffer, added for clock-pin slew, and the latest register came at 438.7 ps.

================================  ==========================  ==========================
Figure                            route 7                     route 8
================================  ==========================  ==========================
Insertion, slow / typical / fast  400.7 / 318.4 / 277.9 ps    438.7 / 363.6 / 328.2 ps
Skew, slow / typical / fast       61.8 / 46.6 / 40.6 ps       127.3 / 115.0 / 116.3 ps
Port-register spread, slow        17.1 ps                     19.2 ps
Duty-cycle distortion, slow       1.1 ps                      1.0 ps
Setup, sign-off                   +9.78 ps                    +6.55 ps
Hold, sign-off                    +1.27 ps                    -8.47 ps
Cells                             59,661                      59,838
Sign-off command                  SIGNOFF PASS                SIGNOFF FAIL
================================  ==========================  ==========================

The sign-off command on route 8 (23 passed) failed on:

- slack: output hold in scan_shift from ``scan_clk`` to the ``ldpc_clk`` and ``mac_clk``
  pins, -8.5 ps at the slow corner (the forwarded clocks now leave the ungated branch's
  first level, since that branch has one level less), and hold at the fast corner from
  ``phy_data[18]`` to a bank channel's write-data register, -3.8 ps at 9 endpoints. The
  ECO's own timing found neither.
- clocks: port skew of one bank channel register, 53.2 ps against 50 ps.
- routing: two M7 spacing errors between a signal net and ``clknet_3_6_0_clk_in``.
- rtl: 4,654 registers and the output ``s_axi_wready`` left unmatched with the RTL. The
  synthesis netlist is the same file as at release 1.0, where this check passed, and the
  final netlists of routes 7 and 8 hold the same 11,571 register names. The command's RTL
  side differed: it counted 11,670 registers on route 8 against 11,728 in release 1.0's
  run, and its folder held two reads of the RTL (one as read, one after optimisation)
  where release 1.0's held one. Why the command read the RTL differently was not looked
  into.
- record: the figures moved from ``runs/signoff.csv``.

The project's own checks on route 8: reset, rate switch, scan shift, SLVT share,
hand-off and idle power (12.88%) pass; the clock report fails as above.

What a fourth build would take
------------------------------

The trunk half of this build did what it was meant to: the spine off M4 and the hub's
net without the idle forwarded-clock buffers bring the hub's output 11.8 ps earlier and
the earliest register 27.5 ps earlier. The branch half did not: the input branch's two
nets above its leaves, with 17 and 20 pins on M6 and M7 alone, took 24.2 and 66.0 ps of
wire, where no net of route 7's tree above the leaves took more than 18.4 ps. Which of
the layer change, the wider buffer spacing and the leaf splits did most of that was not
separated. A fourth build would give M6 and M7 to the trunk's own two nets (the spine and
the hub's net) alone, and shorten the input branch with a copy of its root gate for the
east half of its registers, which the global route above favours.
