Release 1.2: port repairs, a timed scan_en and a clock trim
===========================================================

Release 1.2 is signed off. Against release 1.1 it carries three RTL repairs at the ports
and one of the shift-table enables, bench cases that fail on the old RTL, ``scan_en``
timed in ``scan_shift`` with a buffer tree of its own, and a clock trim at the start of the
timing ECO. The sign-off command gives SIGNOFF PASS (29 passed, with the lock) and every item of the
project's clock report and own checks passes.

The build
---------

``make -j4 signoff`` twice in one fresh clone that started with an empty build folder:

- at commit 72db79b, on 24 and 25 December from 23:51:03 to 03:36:51 UTC, every stage
  through detailed routing, then the ECO and the checks of the candidate, whose clock
  report missed two items (below);
- at commit 36f1c3b in the same clone, on 25 December from 06:12:49 to 08:00:14 UTC
  (status 0). 36f1c3b leaves the tree stage as at 72db79b and changes only the ECO's
  scripts and settings, so the input hashes of every stage through detailed routing
  matched and make started at the ECO.

The checkout's build of 72db79b, a few minutes ahead of the clone's, gave a byte-identical
final netlist; its tree stage and global route were then overwritten by the trials below,
and the checkout's build folder was refilled from the clone's.

==================  ========  ==========================================================
Stage               Ended     Figures
==================  ========  ==========================================================
synthesis           23:52:08  50,906 cells
scan, floorplan,    23:52:26
grid, global place
placement           23:59:40  ``scan_en`` tree of 330 buffers over 11,537 loads, 19
                              falling-edge scan flops on a branch of their own
clock tree          00:17:58  4,693 hold buffers in the setup session (with scan_shift at
                              the slow corner), setup -32.6 ps slow (func_25g)
global route        00:47:03  overflow 0; 272 hold buffers; setup +2.6 ps slow
                              (func_25g), scan_shift hold -3.3 ps slow at one endpoint
detailed route      01:20:55  0 DRC, 0 antenna violations, 0 unrouted nets; 60,607
                              cells, 10,232.7 um2
clock trim          06:34     one delay buffer off ``u_clocks.u_gate_in.u_cell_region_4``,
                              ``clock_leaf_66`` moved from ``clock_branch_6`` to
                              ``clock_branch_5``; 4 nets routed again, 0 DRC
timing ECO          07:10     1 round: slew splits on ``_20501_`` and two ``scan_en``
                              tree nets, hold repair 152 cells; then every mode met at
                              every corner with no electrical miss
fill and GDS        07:14     60,765 cells, 10,245.9 um2
==================  ========  ==========================================================

The sign-off command on the final database, in the clone, gave::

    SIGNOFF PASS bsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=10246 ... power_mw=73.911 period_ns=1 setup_slack_ns=0.012366 hold_slack_ns=0.005021 timed_endpoints=84537 exceptions=23 excepted_endpoints=586 ...

``record`` passed (20 of 20) against ``runs/signoff.csv``, which the candidate's database
renewed. The clone has no lock file. The command run in the checkout on the same database
(its build folder refilled from the clone's, ``--out`` a folder of its own, 08:05 to 08:30
UTC) compared the lock too and gave ``SIGNOFF PASS bsync: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` with the same figures.

CI dry run at 2b6eb1d: a fresh clone, ``env -i`` with an empty HOME, ``.ci/run``:
13 passed, 0 failed, 5 min 17 s.

==========================  =====================================  =====================
Figure                      Release 1.2                            Release 1.1
==========================  =====================================  =====================
setup, slow corner          func_25g +12.37 ps                     +15.2 ps
hold                        +5.02 ps                               +2.19 ps
cells, cell area            60,765, 10,245.9 um2                   60,505, 10,154.5 um2
core_clk insertion, slow    348.8 ps (limit 350)                   344.5 ps
PHY port registers, slow    24.9 ps from the mean (limit 25)       within 21.9 ps
skew, slow                  54.4 ps                                51.5 ps
power, typical              73.91 mW (54.29 in the SRAMs,          73.52 mW
                            estimate)
IR drop, VDD                1.87% (13.1 mV)                        1.87%
idle power                  13.90% of full load                    14.36%
SLVT share                  2.97%                                  2.44%
clock-pin slew, typical     41.5 ps                                39.3 ps
==========================  =====================================  =====================

Own checks on the database: hand-off views, four-state reset (known from 2,511.7 ps), rate
switch (within 3.25 ``rx_clk12`` cycles, phases at least 501.3 ps), scan shift (16 of 16
chains), SLVT share and idle power (13.90%; mutants 93, 94 and 108 in netlist form at
38.20%, 33.32% and 38.20%) passed, and each failed on its bad input. The clock report
passed 54 of 54 items.

The port repairs
----------------

Three defects lost or corrupted data at the ports. A core reset that came while the rise
of ``ack`` crossed to ``aclk`` cleared the answer fields under it, so a read could be
answered OKAY with zero. A short ``aresetn`` dropped ``req`` under a core that was still
working, and the core's late answer then went to the next access. A later window that
missed stopped the buffer writes while an earlier burst's rewind stream still read
behind them. The answer fields now have no reset and change only before ``ack`` rises, a
request stays up through ``aresetn`` until the core answers, and the write stream stays on
while a rewind stream reads. The shift-table macros' enables lost their direct reset term.

The bench cases (``core_reset``, ``axi_reset``, ``back_to_back``) failed on the old RTL
with 9, 18 and 21 errors, for example::

    AXI op 149: read 030 got 00000000 with RRESP 0, expected 00000002 (mask ffffffff) or SLVERR with zero
    AXI op 145: read 018 got 06d80800 with RRESP 0, expected 00000121 (mask 000003ff)
    stream 16 (tag 6e): 308 of 691 words differ

and pass on the new RTL, as do every other bench run, the unit tests, the RTL checks,
mutants (30 of 30, 18 of 20 control; 94 and 108 are caught by the idle-power check) and
coverage. No simulation can show the enable race, since the SRAM models have no timing
checks, so that change has no case of its own.

scan_en
-------

Free in ``scan_shift``, ``scan_en`` missed its 2,000 ps budget by 1,013 ps at the slow
corner at ``u_clocks.enable_25_reg``. repair_design had put its loads on a chain of 30
buffers (2.6 ns), and the falling-edge scan flops capture it half a shift cycle after its
launch::

    2000.00 2494.43 v input external delay
     ... 15 BUFx16f and BUFx24 in series ...
                   3737.92   data arrival time
                   2724.44   data required time
                  -1013.48   slack (VIOLATED)

Placement now builds a tree by recursive bisection (at most eight parts a level, leaves
of at most 64 loads, 330 buffers), the falling-edge flops hang on the port buffer through
a buffer of their own, and the tree stage gives the one falling-edge flop that joins the
clock head its own buffer there. At the tree stage, before repair, ``enable_25_reg`` had
+70.4 ps and the next falling-edge flop +110.9 ps; the rising-edge flops, 27 ps from
their limit at the end of the chain, moved far from it. After the ECO, scan_shift setup is
+143.3 ps at the slow corner.

Timing the capture paths at the shift clock brought hold misses on inputs and crossings
in ``scan_shift`` at the slow corner (249 endpoints at the tree stage, for example the
``phy_data`` inputs and ``u_clocks.u_word_reset.rst_n_out_reg``), which the tree stage's
repair and the ECO mended.

The clock report: the candidate's miss and the trim
---------------------------------------------------

The candidate (72db79b, ECO without a trim) failed two items at the slow corner::

    FAIL func_25g slow core_clk insertion: 364.9 ps, limit 350.0 (11389 sinks, latest u_buffer.g_bank[0].u_bank.wr_data[62]_reg/CLK)
    PASS func_25g slow core_clk skew: 70.6 ps, limit 80.0 (earliest tbl_word[1]_reg/CLK at 294.3 ps)
    FAIL func_25g slow phy port registers from the register mean: 39.7 ps, limit 25.0 (100 registers, farthest u_buffer.g_bank[0].u_bank.wr_data[62]_reg/CLK at +39.7 ps, mean 292.8 ps over 11378 core_clk registers)

The new netlist placed the 100 sinks of ``u_clocks.u_gate_in.u_cell_region_4`` (bank 0's
write registers) at x = 11 um, beside the clock head. The tree stage put nine BUFx2 delay
buffers ahead of that gate for skew (eight) and the port window (one).

Cause, read on the candidate's databases with one script (placement estimate and the final
SPEF, ``func_25g`` at the slow corner): the tree's nets are of signal type SIGNAL until the
global route marks them CLOCK, and ``estimate_parasitics -placement`` gives the signal
wire to a net that is not of type CLOCK. At the tree stage the syndrome gate's clock pin
read 295.3 ps, the spine's second buffer an input slew of 140 ps. On the routed database,
with the same placement estimate, the same pin read 231.5 ps and the slew 66 ps (219.9 ps
extracted). With ``set_wire_rc -signal`` set to the clock layers, the tree-stage database
read 227.9 ps there. The gate beside the head has almost no wire ahead of it, so the
estimate was right for it (302.5 ps at the tree stage, 306.3 ps routed) and wrong for the
far gates it was padded to meet.

On the final database, estimate and extraction then differ by 10 to 17 ps at every gate,
and the next-latest sinks were ``clock_leaf_66``'s under the syndrome gate at 350.8 ps
(slow, extracted), 48.6 um from its branch buffer at (255.3, 129.3) um. On the placement
estimate, connecting that leaf to ``clock_branch_5`` (11.4 um away) took its sinks from
357.4 to 347.5 ps.

Tried at the tree stage and not kept (trial builds from the candidate's placement, each a
tree stage of about 72 s and, for four of them, the tree's repair and the global route):

- The tree's nets marked CLOCK before the delay step (fd69592): the latest sink read
  357.1 ps on the estimate with the existing regions, still over the target, so the
  regions were cut finer (units above 300 sinks, regions above 60 um or 1,100 sinks,
  leaves of 24 within 30 um), which read 346.6 ps, skew 65.5 ps and the port registers
  -8.3 to +19.3 ps about the mean. Its build stopped in the global route's first repair
  on ``GRT-0228 Horizontal edge usage exceeds the maximum allowed. (102, 145)
  usage=65535``, after setup had read -89.6 ps there (the candidate: -69.7 ps).
- The same with a 40 ps skew target (39 delay buffers): the global route passed, but
  left setup at -88.4 ps (func_25g, slow) after repair. With the marks taken off again
  before the repair, it stopped on GRT-0228 too; so did the 75 ps target with the marks
  taken off (GRT-0229).
- A split spine (one buffer for each half at the centre of its gates) and BUFx12 taps
  each read later on the estimate than the two-stage spine with BUFx8 taps.

The tree stage therefore stays as at 72db79b, and 36f1c3b adds a clock trim
(``flow/eco_clock.tcl``) to the ECO: on the route stage's extraction in ``func_25g`` at
the slow corner, a gate whose sinks are later than 345 ps loses delay buffers, and a late
leaf of an unpadded gate moves to the nearest branch of its gate. Its report on this
build::

    clock trim in func_25g_slow: latest sink 364.8 ps, register mean 323.1 ps, target 345.0 ps
    clock trim: clock_leaf_398 latest 346.3 ps under u_clocks.u_gate_burst.u_cell, already on its nearest branch clock_branch_47
    clock trim: clock_leaf_75 latest 346.0 ps under u_clocks.u_gate_syn.u_cell, already on its nearest branch clock_branch_6
    clock trim: clock_leaf_74 latest 345.7 ps under u_clocks.u_gate_syn.u_cell, already on its nearest branch clock_branch_6
    clock trim: clock_leaf_73 latest 345.7 ps under u_clocks.u_gate_syn.u_cell, already on its nearest branch clock_branch_6
    clock trim: clock_leaf_66 latest 350.7 ps under u_clocks.u_gate_syn.u_cell moved from clock_branch_6 (48.6 um) to clock_branch_5 (11.4 um)
    clock trim: u_clocks.u_gate_in.u_cell_region_4 latest 364.8 ps, 1 of its 9 delay buffers removed (28.4 ps)

The clock report on the final database::

    PASS func_25g slow core_clk insertion: 348.8 ps, limit 350.0 (11389 sinks, latest u_buffer.g_bank[0].u_bank.wr_data[62]_reg/CLK)
    PASS func_25g slow core_clk skew: 54.4 ps, limit 80.0 (earliest tbl_word[1]_reg/CLK at 294.4 ps)
    PASS func_25g slow phy port registers from the register mean: 24.9 ps, limit 25.0 (100 registers, farthest u_buffer.g_bank[0].u_bank.wr_data[62]_reg/CLK at +24.9 ps, mean 292.6 ps over 11378 core_clk registers)

func_12g5 reads 348.7 ps, 54.4 ps and 24.9 ps. The typical (273.7 ps, 10.8 ps) and fast
(236.5 ps, 2.5 ps) corners pass, as do duty-cycle distortion (at most 1.3 ps) and the
forwarded clocks (``mac_clk`` 31.0 ps and ``ldpc_clk`` 35.1 ps after the mean at the fast
corner, at least 18).

The region came out 16 ps earlier, not 28.4: the trim took off the buffer nearest the
gate, and the buffer before it then drives the gate's wire and clock pin. The trim also
does not look at the late side of the port window. A refinement that takes buffers off
from the tap's end (each of those drives only the next buffer's input, so its delay is
what it gives back) and trims while a port register is more than 15 ps after the mean
ran once in a second clone and stopped in the trim on ``ODB-0370 Attempt to disconnect
term A of dont_touch instance clock_pad_16``: it lifts the hold on the removed buffer's
nets but not on the next buffer. It did not land, so the margins of 1.2 ps and 0.1 ps
stand.

Not checked
-----------

- The mutants and coverage figures are from ``signoff run --only`` at 72db79b; the RTL and
  the bench have not changed since, and the full command in the clone ran both again and
  passed.
- The hand-off models' forwarded-clock figures other than ``mac_clk``'s rising late edge,
  and the ``aclk`` register arrival, were read on the candidate and not again; the trim
  and the ECO touch no ``aclk`` or forwarded-clock net.
