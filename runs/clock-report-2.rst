Clock report 2: port registers and forwarded clocks against the register mean
============================================================================

The sign-off command's port budgets and its port-register window count from the mean
clock arrival over every register of the clock (``signoff help timing``). The clock
report measured the phy, mac and ldpc port registers against their own mean instead,
which is how route 8 (``runs/route-8.rst``) passed the report at 19.2 ps while the
command failed a bank-channel register at 53.2 ps against 50 ps. The report also printed nothing about mac_clk and ldpc_clk,
which route 8 took from the ungated branch's first level and which then failed output
hold in scan_shift by 8.5 ps.

``flow/clock_report.tcl`` now takes the mean over every register of the clock, each
register midway between its early and late arrival, with SRAM clock pins and clock gates
left out as the command leaves them out. Each port group prints its farthest register
from that mean (limit 25 ps). Each forwarded-clock pin prints its own arrival, taken the
same way, minus the mean, and fails under 18 ps (8 ps of hold uncertainty and 10 ps of
margin), in func_25g, func_12g5 and scan_shift. In scan_shift the mean is of scan_clk
over every register that it reaches (11,556, the aclk domain and the mux synchronizers
included). Insertion (350 ps), skew (80 ps) and duty-cycle distortion (2 ps) are
unchanged. The first run at the slow corner reported four scan_shift registers as
unmeasured (``u_clocks.enable_12_reg``, the rx_clk12 synchronizer's first stage and
others) and failed, because they see scan_clk inverted; the arrival search now takes
both transitions at a pin for the clock's edge at its source.

The databases below are release 1.0's end-to-end build (``runs/release-1.0.rst``), read
from a read-only copy of its ``build/bsync`` folder, here ``$RELEASE``, with the outputs
in a scratch build folder.

Release 1.0
-----------

::

   make clock-report BUILD_DIR=$SCRATCH/bsync CLOCK_ODB=$RELEASE/final/bsync.odb \
     CLOCK_SPEF=$RELEASE/final/bsync.spef

Slow corner (typical and fast give the same lines, with the figures of the table below)::

   PASS func_25g slow mac_clk after the register mean: 28.1 ps, at least 18.0 (pin 373.0 ps, mean 344.9 ps over 11378 core_clk registers)
   PASS func_25g slow ldpc_clk after the register mean: 28.1 ps, at least 18.0 (pin 373.0 ps, mean 344.9 ps over 11378 core_clk registers)
   FAIL func_25g slow core_clk insertion: 400.7 ps, limit 350.0 (11389 sinks, latest u_syndrome.u_columns.chunk_count[1]_reg/CLK)
   PASS func_25g slow core_clk skew: 61.8 ps, limit 80.0 (earliest u_buffer.g_bank[1].u_bank.u_sram.u_macro/clk at 338.9 ps)
   PASS func_25g slow phy port registers from the register mean: 15.3 ps, limit 25.0 (100 registers, farthest u_buffer.g_bank[0].u_bank.wr_data[86]_reg/CLK at -15.3 ps, mean 344.9 ps over 11378 core_clk registers)
   PASS func_25g slow mac port registers from the register mean: 15.5 ps, limit 25.0 (89 registers, farthest mac_stat_info[3]_reg/CLK at +15.5 ps, mean 344.9 ps over 11378 core_clk registers)
   PASS func_25g slow ldpc port registers from the register mean: 6.9 ps, limit 25.0 (110 registers, farthest ldpc_data[90]_reg/CLK at -6.9 ps, mean 344.9 ps over 11378 core_clk registers)
   PASS func_25g slow core_clk duty-cycle distortion: 1.1 ps, limit 2.0 (rise 76.7 ps, fall 75.7 ps from rx_clk25 to u_clocks.u_mux.u_combine.u_cell/Y)
   ...
   PASS scan_shift slow mac_clk after the register mean: 29.3 ps, at least 18.0 (pin 472.1 ps, mean 442.8 ps over 11556 scan_clk registers)
   PASS scan_shift slow ldpc_clk after the register mean: 29.3 ps, at least 18.0 (pin 472.1 ps, mean 442.8 ps over 11556 scan_clk registers)

``make`` ended with status 2 on the two slow-corner insertion lines (400.7 ps in func_25g,
400.4 ps in func_12g5), the open item that stood before; every other line passed at all
three corners. The port-register figure of the old report is from
``runs/release-1.0.rst``:

========================================================  =======  =======  =======
func_25g (func_12g5 within 0.1 ps unless given)           slow     typical  fast
========================================================  =======  =======  =======
before: port-register spread about the port registers     17.1     16.1     15.8
after: farthest phy register from the register mean       15.3     11.0     8.5
after: farthest mac register                              15.5     15.9     16.3
after: farthest ldpc register                             6.9      7.0      7.6
after: mac_clk after the mean                             28.1     23.2     19.3
after: ldpc_clk after the mean                            28.1     24.7     21.6
after: mac_clk after the mean, scan_shift                 29.3     24.4     20.6
after: ldpc_clk after the mean, scan_shift                29.3     25.9     22.9
========================================================  =======  =======  =======

The means agree with the constraints' own helper: ``mean_clock_arrival`` read in a
separate openroad session on the same database and SPEF gave 344.93 ps for core_clk in
func_25g and 442.76 ps for scan_clk in scan_shift at the slow corner. The margins also
agree with the release run's sign-off timing, whose scan_shift output hold slack was
21.1 ps at ldpc_clk at the slow corner and 12.8 ps at mac_clk at the fast corner, that is
the report's 29.3 and 20.6 ps less the 8 ps uncertainty.

A bad input
-----------

A copy of the final database was written with two faults: mac_clk's port buffer
(``output356``) moved from the ungated branch's net ``clknet_2_0_0_clock_ungated`` to the
trunk hub's net ``clock_trunk``, and the clock pin of ``ldpc_data[90]_reg`` moved from
``clknet_leaf_0_clk_rewind`` to ``clknet_0_clock_ungated``. The script that wrote it is
not kept. It was read with the release SPEF at the slow corner alone, so the four moved
pins have no wire of their own (STA-1651, pin not connected to net)::

   FAIL func_25g slow mac_clk after the register mean: -155.5 ps, at least 18.0 (pin 189.5 ps, mean 344.9 ps over 11378 core_clk registers)
   PASS func_25g slow ldpc_clk after the register mean: 28.1 ps, at least 18.0 (pin 373.0 ps, mean 344.9 ps over 11378 core_clk registers)
   FAIL func_25g slow core_clk skew: 90.9 ps, limit 80.0 (earliest ldpc_data[90]_reg/CLK at 309.7 ps)
   FAIL func_25g slow ldpc port registers from the register mean: 61.5 ps, limit 25.0 (110 registers, farthest ldpc_data[90]_reg/CLK at -61.5 ps, mean 344.9 ps over 11378 core_clk registers)
   FAIL func_12g5 slow mac_clk after the register mean: -155.5 ps, at least 18.0 (pin 190.3 ps, mean 345.7 ps over 11378 core_clk registers)
   FAIL func_12g5 slow ldpc port registers from the register mean: 61.5 ps, limit 25.0 (110 registers, farthest ldpc_data[90]_reg/CLK at -61.5 ps, mean 345.7 ps over 11378 core_clk registers)
   FAIL scan_shift slow mac_clk after the register mean: -154.2 ps, at least 18.0 (pin 288.6 ps, mean 442.8 ps over 11556 scan_clk registers)

The old report (``flow/clock_report.tcl`` of the commit before) on the same copy failed
the register too (port-register spread 59.7 ps about a mean of 343.1 ps) but had no line
for the forwarded clock.

Stage table of the second plan
------------------------------

``runs/tree-stages.tcl`` replaces ``runs/route-5-tree.tcl`` for the second plan's budget.
It classifies by topology: the head ends at core_clk's source pin in the constraints, the
root gate of a path is its first ICG below that pin, and every cell between is spine. On
the ungated branch the first cell that feeds no root gate starts a chain of single-load
cells; the tap is cut where most root gates are cut, so in a tree whose gates each drive
one buffer (release 1.0's) the tap is the cell above the first with several loads. Each
stage is the cell and the net it drives, up to the next cell's input. It ran in func_25g
at the slow corner on the three databases, and in scan_shift at the fast corner on the
final one::

   TREE_ODB=$RELEASE/cts/bsync.odb TREE_REPORT=runs/release-1.0-tree-cts.txt \
     openroad -no_init -threads 4 -exit runs/tree-stages.tcl
   TREE_ODB=$RELEASE/grt/bsync.odb TREE_REPORT=runs/release-1.0-tree-grt.txt ...
   TREE_ODB=$RELEASE/final/bsync.odb TREE_SPEF=$RELEASE/final/bsync.spef \
     TREE_REPORT=runs/release-1.0-tree-final.txt ...

The three reports are committed as generated. The latest sink's stages, in ps:

======  ======  ===========  ============  =========
Stage   Budget  Tree stage   Global route  Extracted
======  ======  ===========  ============  =========
head    77      78.5         80.9          76.7
spine   105     177.7        165.5         136.5
gate    45      37.9         40.7          33.1
below   88      155.7        172.4         154.3
total   315     449.8        459.4         400.7
======  ======  ===========  ============  =========

The extracted figures are route 7's (``runs/route-7-tree.txt``: 400.7 ps, skew 61.8 ps),
and the tree stage's 449.8 ps is route 7's placement estimate in ``runs/route-8.rst``.
Release 1.0's spine holds the trunk driver, the hub and the balance buffers, and every
one of its ten branches has three to five buffer levels below its gate, all flagged. The
register mean is 391.1, 392.1 and 344.9 ps, and the forwarded clocks sit 28.1 to 33.2 ps
after it. In scan_shift at the fast corner the report gave a mean of 306.7 ps over 11,556
scan_clk registers and mac_clk and ldpc_clk 20.6 and 22.9 ps after it, the clock report's
figures.

Not checked
-----------

- The bad input ran at the slow corner only, with a SPEF that no longer fits the moved pins.
- Neither script has met the second plan's tree, which is not built yet. The rule that
  finds the ungated tap is tested only on release 1.0's tree, where the gates drive one
  buffer each; a tree whose tap fans out at once takes the other branch of the rule.
- The stage table prints budgets and flags but has no exit status of its own; the clock
  report is the check.
