Clock tree, second plan: trials at the tree stage and the global route
======================================================================

The second plan puts one root gate per region at its region's sink centroid, a spine of
two BUFx24 stages east from the mux, and at most two buffer levels under each gate, with
delay only where skew, the port window or the forwarded-clock margin needs it. The trials
below built that tree with ``flow/cts.tcl`` alone, from route 7's placement (release 1.0's
end-to-end build folder), and read the latest ``core_clk`` sink in func_25g at the slow
corner. Each tree-stage figure is on the placement estimate. The global-route figures
are from a global route of the tree stage's database without repair
(``runs/tree-stages.tcl`` on it). Release 1.0's tree read 449.8 ps at the tree stage,
459.4 ps at the global route and 400.7 ps extracted (``runs/release-1.0-tree-*.txt``).

Tree stage
----------

==  ==========================================================================  ===========  ====
#   Tree                                                                        Latest (ps)  Skew
==  ==========================================================================  ===========  ====
1   20 regions, gates at their centroids tapped straight from the spine          678.2        45.4
2   the same, gates on the spine's row                                           546.1        57.4
3   regions only for units over 1,000 sinks (16 gates)                           492.2        67.3
4   a BUFx4 tap buffer ahead of each gate; forwarded clocks through the RTL's
    own buffers                                                                 436.6        52.7
5   BUFx8 taps on the spine's row, gates back at their centroids                 420.7        48.6
6   three spine stages in place of two                                           418.6        44.8
7   two stages, skew padding to 60 ps rounded (commit 1ee0a03)                  420.7        63.8
==  ==========================================================================  ===========  ====

Trial 1 lost its time on the spine. An ICGx8DC's clock pin is 5.9 fF against a BUFx24's
2.3 fF, and each gate's tap ran from the spine to its region's centroid, so the spine's two
nets each carried about 80 fF. Before any delay was added, the east gates' clock pins saw
375 to 457 ps and the first spine net alone took 114 ps of wire with 344 ps of slew at the
second stage. Putting the gates on the spine's row (2) shortened the taps and moved the
length onto the gates' own nets. Splitting only the three large units (3) took the gate
count from 20 to 16. A buffer ahead of each gate (4, 5) cut the spine nets' pin load to
about 1.3 fF a gate, and with the tap on the row and the gate at its centroid the tap drives
the wire to the gate. Delay rounds that ratcheted up while the spine was slow (trial 1 padded
293 buffers) settled in two rounds from trial 4 on.

The first padding rule brought every early gate to within 45 ps of the latest, with whole
buffers rounded up. At the global route below, the padded west gates then came out latest,
since the estimate here takes the spine's wire slower than the global route does and the
padded paths are cells, not wire. The flow pads to 60 ps, rounded to the nearest buffer
(trial 7).

Global route
------------

==  ===================================================================  ===========  ====
#   Tree                                                                 Latest (ps)  Skew
==  ===================================================================  ===========  ====
6   three stages, first padding rule                                     410.7        48.5
6a  the same, the spine's nets routed again on M6 and M7                 402.3        65.9
6b  three stages, no tap on the last stage's gates                       413.2        49.1
7   two stages, padding to 60 ps                                         397.8        54.2
==  ===================================================================  ===========  ====

In 6 the latest sink was a padded search sink (410.7 ps), with the unpadded syndrome
gates' latest sinks at 402.8 and 407.6 ps. Routing the spine's nets again on M6 and M7
alone (6a) took the east gates' spine from about 196 to 170 ps and their latest sinks to
376.4 and 389.0 ps. Without a tap on the gates of the last spine stage (6b), that stage
carried their 5.9 fF pins again and the latest sink was later. Two stages (7) read 5 to
10 ps faster than three at the global route, though 2 ps slower at the tree stage, so the
flow keeps the plan's two.

The flow at commit 1ee0a03 (trial 7 with the spine's nets on M6 and M7, and the global
route's own repair) gave at the global route, on its stage table
(``runs/tree-stages.tcl``):

::

    latest u_search.u_detect.scale\[1\]_reg/CLK at 382.3 ps, earliest syn_data\[91\]_reg/CLK at 314.5 ps, skew 67.8 ps
      stage   measured    budget  difference
      head        80.9      77.0        +3.9
      spine      168.3     105.0       +63.3
      gate        41.9      45.0        -3.1
      below       91.1      88.0        +3.1
      total      382.3     315.0       +67.3

The latest sink there is behind the second search gate, with four delay buffers in its
spine. The latest sinks of the unpadded east gates came at 369.8 ps (burst control) and
366.6 ps (syndrome). From the tree stage to the global route the unpadded east gates
gained about 50 ps and the padded west ones about 38 ps, so padding to 60 ps at the tree
stage left the padded sinks latest and the skew over the plan's 65 ps. Commit 1be70fa pads
to 75 ps at the tree stage instead (22 delay buffers against 27, skew 79.1 ps there, port
registers from -21.0 to +6.6 ps about the mean). Both commits were then run end to end,
side by side, since there was no time to judge the second at the global route first.

Against the budget at the global route (trial 6a, latest unpadded east gate): the head is
80.9 ps (77), the spine with its tap 170 to 182 ps (105), the gate 38 to 40 ps (45) and
the two levels below it 85 to 89 ps (88). The spine is over its budget by 65 to 77 ps, of
which about 30 ps is the tap buffer, a stage the budget does not have.

Layers
------

The router gives the clock layer range to every clock net that reaches no register clock
pin, so with ``CLOCK_LAYERS`` at M6-M7 the gates' and branches' nets would take M6 and M7
too, which route 8 showed to be slow. An incremental pass with the clock range narrowed
left the spine's guides on M1 to M6 (the nets were not routed again). Routing the three
spine nets alone with ``grt::add_net_to_route`` and the clock range at M6-M7 after the full
route replaced their guides and kept every other net's (583,778 guides before, 583,814
after). 69 to 76% of each spine net's guide length was then on M6 and M7, the rest being
the via stacks at its pins. ``flow/grt.tcl`` does this last, after repair, and fails if a
spine net has less than 60% of its guides on M6 and M7.

Predicted and extracted
-----------------------

Both commits were built end to end from an empty build folder. The latest ``core_clk``
sink in func_25g at the slow corner, on each stage's own parasitics (``runs/tree-stages.tcl``;
the extracted figures are on the routed database with the timing ECO's first extraction,
since the ECO leaves the tree's nets alone):

=================  ==============  ==============  ==============
Commit, padding    Tree stage      Global route    Extracted
=================  ==============  ==============  ==============
1ee0a03, 60 ps     420.7 / 63.8    382.3 / 67.8    357.0 / 63.7
1be70fa, 75 ps     420.7 / 79.1    368.9 / 54.2    343.3 / 49.9
=================  ==============  ==============  ==============

Each cell gives the latest sink and the skew, in ps. From the tree stage to the extracted
database the latest sink came 64 to 77 ps earlier, and from the global route 25 ps earlier
for both commits (release 1.0's tree: 49 ps from the tree stage, 59 ps from the global
route). At 1ee0a03 the latest sink stayed a padded one (the second search gate, four delay
buffers); at 1be70fa it is an unpadded one, behind the burst-control gate. On the extracted
database of 1be70fa the stages of that path are: head 76.6 ps (budget 77), spine with its
tap 129.1 ps (105), gate 56.5 ps (45) and the two levels below 81.1 ps (88). The
burst-control gate drives eight branch buffers over a region of 113 by 73 um, and its
stage is the one besides the spine that is over its budget. The port registers lie from
-20.2 to +20.8 ps about the register mean and the forwarded clocks 24.7 ps (``mac_clk``)
and 23.3 ps (``ldpc_clk``) after it, where 1ee0a03 had ``ldpc`` registers 25.0 ps early and
``ldpc_clk`` 18.2 ps after the mean. Commit 1be70fa is release 1.1's tree
(``runs/release-1.1.rst``).
