Poinsettia-BSYNC integration notes
==================================

The OLT chip carries eight ``bsync`` blocks, one for each PON port. Each block takes its
port's upstream samples from the burst-mode PHY on its west edge, talks to the MAC and to
the AXI4-Lite fabric on its north edge, hands bursts to the LDPC decoder on its east edge,
and has its scan pins on the south edge. The ports and registers are specified in the
interface specification, and the sizes and budgets behind the figures below are derived in
the plan.

This note describes release 1.2, built in a fresh clone with an empty build folder:
``make -j4 signoff`` at commit 72db79b built every stage, and ``make -j4 signoff`` at commit
36f1c3b, whose flow leaves the earlier stages' inputs unchanged, then ran the timing ECO
(which now starts with a clock trim), finishing, the sign-off command, the clock report,
the hand-off views and the project's own checks again. The sign-off command gives SIGNOFF
PASS (29 passed), and every item of the clock report passes at every corner. The project's
other checks pass: hand-off views, four-state reset, rate switch, scan shift,
threshold-voltage share and idle power.

The measured clock figures are in the table under `Clock tree`_ and the other results under
`Measured figures`_ at the end, each with the run that gave it. The SRAM views are
typical-only models, so every figure whose path or power goes through an SRAM is an
estimate, and the table marks each one.

Placing the block
-----------------

The outline is 285.12 by 144.72 um, with the core 2.16 um inside it on every side. The
block's rows and taps lie within the core, and its power grid ends 2.15 um inside the
outline on the north, south and west edges and 4.5 um inside on the east edge. The margin
holds only the signal pins and their routing. The views were checked in orientation R0.
Each instance goes on the chip with its origin on a multiple of 0.048 um in both
directions, so that its pins, which sit on the M4 and M5 tracks (0.048 um pitch, 0.012 um
offset), stay on the chip's tracks. A copy flipped north to south keeps its PHY and
decoder edges but needs its origin 0.024 um off that grid in y to keep the west and east
pins on track. It has not been tried.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 102
     - ``rx_clk25`` and ``rx_clk12`` together at y = 86.2 and 87.1 um, level with the top
       of the bank row, and ``phy_data[99:0]`` from y = 43.8 to 72.5 um
   * - North
     - M5
     - 205
     - ``core_rst_n``, ``mac_clk``, ``mac_tb_sync``, ``mac_desc_*``, ``mac_stat_*``,
       ``aclk``, ``aresetn`` and ``s_axi_*`` from x = 170 to 284 um, except
       ``s_axi_rresp[0]`` and ``s_axi_bresp[0]`` (tied low) at x = 15.5 and 18.3 um
   * - East
     - M4
     - 111
     - ``ldpc_clk``, ``ldpc_data[99:0]``, ``ldpc_valid``, ``ldpc_cw_start`` and
       ``ldpc_tag[7:0]``, from y = 87 to 123 um, between the bank row and the shift-table
       SRAMs
   * - South
     - M5
     - 35
     - ``scan_clk`` at x = 12.0 um, then ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``scan_en`` and ``scan_mode`` from x = 14 to 84 um, under the correlator

Every edge carries pins, so no edge of one instance may abut another instance or a block
whose pins would face them. The chip leaves a routing channel along each edge, sized by
its own router for the pin counts above.

Inside the outline, M1 to M7 are the block's own, and the abstract obstructs them over the
whole outline. On M8 the block has its grid's horizontal straps, 1.6 um wide, each net every 7.2 um
(VDD at y = 6.56 + 7.2k um, VSS at y = 3.36 + 7.2k um), and the abstract obstructs only
those, so the chip may route M8 between them. On M9 the block's vertical supply straps are
its supply pins, and the rest of M9 above the block is free.

Connections and timing budgets
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 22 22

   * - Ports
     - Clock they are timed by
     - Direction
     - Budget at 25G
     - Budget at 12.5G
   * - ``phy_data[99:0]``
     - ``rx_clk25`` or ``rx_clk12`` (``core_clk``)
     - in
     - 400 ps max, 40 ps min
     - 800 ps max, 80 ps min
   * - ``mac_tb_sync``, ``mac_desc_valid``, ``mac_desc_data[63:0]``
     - ``mac_clk``
     - in
     - 550 ps max, 0 min
     - 1,100 ps max, 0 min
   * - ``mac_desc_ready``, ``mac_stat_*``
     - ``mac_clk``
     - out
     - 550 ps max, 0 min
     - 1,100 ps max, 0 min
   * - ``ldpc_*``
     - ``ldpc_clk``
     - out
     - 450 ps max, 0 min
     - 900 ps max, 0 min
   * - ``s_axi_*``
     - ``aclk``
     - in, out
     - 1,000 ps max, 0 min
     - 1,000 ps max, 0 min
   * - ``core_rst_n``, ``aresetn``
     - asynchronous
     - in
     - 500 ps, and 1,500 ps from the pin to every register it reaches
     - the same
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``, and ``scan_clk`` in ``scan_shift``
     - in, out
     - 500 ps max, 0 min; 2,000 ps in ``scan_shift``
     - 500 ps max, 0 min; 2,000 ps in ``scan_shift``
   * - ``scan_en``
     - ``scan_clk`` in ``scan_shift``, held low in function
     - in
     - 2,000 ps max, 0 min in ``scan_shift``
     - the same

A budget is the part of the period that the chip may use outside the block: an input delay
for inputs and an output delay for outputs. The PHY, AXI and scan budgets count from the
mean clock arrival over all of the clock's registers in the block, which we call the port
reference. The chip must therefore deliver the rate clocks to the PHY's launch registers
late by the ``core_clk`` port reference (see `Clock tree`_), or count the difference
against the budget. The AXI budgets count from the mean ``aclk`` register arrival in the
table of measured figures. The MAC and LDPC budgets count from the forwarded clock at the
block's pin, which already carries the tree's delay. The margin that each interface keeps
inside the block beyond its budget is in the table of measured figures.

Both rate clocks must run whenever the PHY is up. They come from the same PHY PLL, at
995.328 and 497.664 MHz. ``aclk`` runs at 500 MHz from the SoC fabric, asynchronous to
the rest. In functional use ``scan_mode``, ``scan_en`` and ``scan_clk`` are held low.

Clock tree
----------

Both rate clocks enter on the west edge and meet in the glitch-free mux beside their pins.
From the mux, ``core_clk`` runs east along the top of the bank row on a spine of two
buffer stages, routed on M6 and M7. Sixteen tap buffers on the spine feed the tree's
roots, which are fifteen clock gates (ICGx8DC), one for each region of registers, and the
ungated branch. Under each root there are two buffer levels, a branch and a leaf, down to
the registers and SRAM clock pins. Six gates, five of them on the spine's first stage, have
delay buffers ahead of them (24 in all), so that the skew stays inside its target. The
forwarded clocks have three more. The timing ECO's clock trim took one delay buffer off the
gate of bank 0's west region and moved one leaf of the syndrome gate to a nearer branch.

The specification's targets, 350 ps of insertion delay and 80 ps of skew, count from the
rate-clock pin to every ``core_clk`` register and SRAM clock pin. The port budgets count
from the port reference instead, the mean arrival over all ``core_clk`` registers. The
sign-off command uses the same mean for its port budgets and for its window on the port
registers, and the hand-off SDC names registers near it as reference pins. For example, in
``func_25g`` at the slow corner a ``phy_data`` bit may reach the block's pin up to 400 ps
after the port reference, which is about 693 ps after the ``rx_clk25`` edge at the pin.

Each forwarded clock must reach its pin at least 18 ps after the port reference (8 ps of
hold uncertainty and 10 ps of margin), in the functional modes and in ``scan_shift``. In
``scan_shift`` the reference is the mean ``scan_clk`` arrival over all registers.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 20 18 18

   * - Mode, corner
     - Insertion
     - Skew
     - Port reference (mean register arrival)
     - ``mac_clk`` after it
     - ``ldpc_clk`` after it
   * - ``func_25g``, slow
     - 348.8 ps
     - 54.4 ps
     - 292.6 ps
     - 42.9 ps
     - 42.2 ps
   * - ``func_25g``, typical
     - 273.3 ps
     - 40.4 ps
     - 229.1 ps
     - 35.6 ps
     - 38.0 ps
   * - ``func_25g``, fast
     - 235.9 ps
     - 39.2 ps
     - 195.9 ps
     - 31.0 ps
     - 35.1 ps
   * - ``func_12g5``, slow
     - 348.7 ps
     - 54.4 ps
     - 293.6 ps
     - 42.9 ps
     - 42.2 ps
   * - ``func_12g5``, typical
     - 273.7 ps
     - 40.4 ps
     - 230.3 ps
     - 35.6 ps
     - 38.0 ps
   * - ``func_12g5``, fast
     - 236.5 ps
     - 39.2 ps
     - 197.2 ps
     - 31.0 ps
     - 35.1 ps
   * - ``scan_shift``, slow
     - not measured
     - not measured
     - 394.6 ps
     - 43.2 ps
     - 42.4 ps
   * - ``scan_shift``, typical
     - not measured
     - not measured
     - 311.9 ps
     - 36.1 ps
     - 38.5 ps
   * - ``scan_shift``, fast
     - not measured
     - not measured
     - 269.1 ps
     - 31.6 ps
     - 35.7 ps

The figures come from release 1.2's clock report on the final database with its extracted
parasitics. Insertion is the latest sink and skew the spread between the
earliest and the latest. The clock report measures them in the functional modes only, so
for ``scan_shift`` they are not measured in this build. The forwarded clocks are padded at
the tree stage to 40 ps after the reference on a slow-corner estimate. ``mac_clk``'s lead
rests more on delay cells, which shrink at the fast corner, so it is the closer of the two
there at 31.0 ps. At the slow corner the insertion is 1.2 ps inside its target.

The clock report also holds the port registers of each interface to 25 ps from the port
reference. Every interface meets it at every corner; the PHY port registers are 0.1 ps
inside it at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner (both functional modes)
     - PHY port registers
     - MAC port registers
     - LDPC port registers
   * - Slow
     - 24.9 ps
     - 19.5 ps
     - 13.6 ps
   * - Typical
     - 10.8 ps
     - 13.5 ps
     - 14.8 ps
   * - Fast
     - 2.5 ps
     - 17.2 ps
     - 16.7 ps

The latest sink and the PHY port register farthest from the mean at the slow corner is
``u_buffer.g_bank[0].u_bank.wr_data[62]_reg``, in the region of
``u_clocks.u_gate_in.u_cell_region_4`` beside the clock head. The tree stage gave that gate
nine delay buffers on its placement estimate, and the clock trim took one off, which
brought the region 16 ps earlier. The sign-off command's own window on the port registers
is wider (50 ps in ``func_25g`` and 100 ps in ``func_12g5``) and passes.

Forwarded clocks
----------------

``mac_clk`` and ``ldpc_clk`` are ``core_clk``, forwarded to the north and east edges from
the tree's ungated branch. Both leave the tree at the leaf level, through the RTL's own
forwarded-clock buffers (``u_clocks.u_mac_clk`` and ``u_clocks.u_ldpc_clk``) under one
branch buffer, and each reaches its pin through an output buffer. ``mac_clk`` also passes
two delay buffers and ``ldpc_clk`` one. No clock gate lies on their path, so they run
whenever ``core_clk`` runs, with or without an open window. ``core_clk`` runs from
``rx_clk25`` for 25G bursts and from ``rx_clk12`` for 12.5G bursts, and it stops for up to
8 ``rx_clk12`` cycles (about 16 ns) while the block switches between them. Every port on
the MAC and decoder sides is launched and captured on the rising edge of its forwarded
clock, and the port budgets count from that clock at the block's pin.

The MAC and the decoder must clock their interface registers from these pins, not from a
copy of a PHY clock. Because the forwarded clocks stop during a switch, nothing moves on
either interface while ``core_clk`` is held, so a descriptor presented by the MAC is never
lost and no stream word is sent. A MAC that runs its scheduler on a clock of its own needs
its own crossing behind the interface registers, for example an asynchronous FIFO.

At the pin load used for the models, each forwarded clock's rising edge leaves the block
between about 240 ps (fast corner) and 354 ps (slow corner) after the rate clock's edge at
the block's pin. Its falling edge comes later than its rising edge, so the high phase at
the pin is longer than the rate clock's. Both figures are in the table of measured
figures, and no port uses the falling edge. In chip timing, each forwarded clock is a
generated clock on the instance's pin, whose master is the mode's rate clock at the
instance's pin (``rx_clk25`` in ``func_25g``, ``rx_clk12`` in ``func_12g5``):

::

   create_generated_clock -name mac_clk_3 -divide_by 1 \
     -source [get_pins u_bsync_3/rx_clk25] [get_pins u_bsync_3/mac_clk]

The decoder gets 100 soft samples on every ``ldpc_clk`` cycle while ``ldpc_valid`` is high,
with no ready, and ``ldpc_cw_start`` marks each word in which a codeword starts. The stream
can stop at any word, after a FALSE_START or a TRUNCATED, so the decoder must drop a
codeword that ``ldpc_valid`` leaves incomplete. A new stream always starts with
``ldpc_cw_start`` and its own codeword 0.

Timebase and descriptors
------------------------

The block keeps a 32-bit timebase in word times of 1,005 ps, one 25G word. The MAC pulses
``mac_tb_sync`` for one ``mac_clk`` cycle, and the ``phy_data`` word sampled at that edge has
time 0. Descriptor starts are on this scale at either rate. At 12.5G the timebase advances
by two a cycle, and an odd start loses no sample. The block counts the word times that pass
while a rate switch holds ``core_clk``, so the MAC need not synchronize again after a switch.

After a core reset the timebase restarts at 0, so the MAC must pulse ``mac_tb_sync`` again
before it sends descriptors. A pulse while descriptors wait in the block's FIFO restarts the
count under them, so the MAC should send it with the FIFO empty (``STATUS`` [4:2] reads 0).
Starts are compared over half the 32-bit range, so a start must lie less than 2^31 word
times (about 2.2 s) ahead, and one that has already passed opens its window as early as
the interface specification allows (Burst sequence).

The FIFO holds four descriptors, and each leaves it when its window opens. The start should
place the window's first ``WARMUP`` words (16 after reset) in the preamble ahead of the
delimiter, since those words set the correlation floor, and the delimiter must end within
``SEARCH_LIMIT`` words (512 after reset) of the window's first word.

Rate switch seen from the MAC
-----------------------------

The MAC chooses the rate of each burst in its descriptor, and the block switches
``core_clk`` on its own. Seen from the MAC, a switch is a pause of both forwarded clocks.

1. The descriptor of a burst at the other rate reaches the head of the block's FIFO.
2. 30 to 32 word times before that burst's start, the block starts the switch. Within that
   lead, ``core_clk``, and with it ``mac_clk`` and ``ldpc_clk``, stops for at most 8
   ``rx_clk12`` cycles (about 16 ns, or 16 word times).
3. The forwarded clocks restart at the new rate. The timebase has counted the word times
   of the pause, and the window opens on time.

The MAC must leave at least 64 word times (about 64 ns) between the last sample of a burst
and the start of a burst of the other rate. Bursts of the same rate need no gap. The block
starts the switch 30 to 32 word times before the new burst's start, so the new window
opens on time after a switch of at most 16 word times. The other 32 word times cover the
drain of the old burst's stream, which ends 14 cycles after its last sample was on the
pins, 14 word times at 25G and 28 at 12.5G.

The descriptor of a burst at the other rate must therefore reach the head of the block's
FIFO more than 32 word times before its start, because the switch starts at once if it
comes later and the window then opens late. A window whose start has passed when the
switch ends opens at most 7 cycles after ``core_clk`` restarts. If the gap is shorter, or
the old stream runs late after a false-start recovery, the old stream ends with TRUNCATED
and any search still running ends with MISSED (cause 2). A lock check still running is
held across the switch and reports after it.

While the forwarded clocks are stopped, the MAC's and the decoder's interface registers
see no edge, and the block's ports hold their values. No phase of ``core_clk`` may be
shorter than 500 ps through a switch. The rate-switch bench checks the switch time and
the phases at the mux output, and its results are in the table of measured figures.

Resets
------

Each reset acts on its own domain alone.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is low
     - After it rises
   * - ``core_rst_n``
     - ``mac_desc_ready`` falls in the same cycle as the pin, and ``mac_stat_valid`` and
       ``ldpc_valid`` fall at the first ``core_clk`` edge after the reset reaches the
       core, so the MAC and the decoder can still sample one event or stream word.
       ``mac_clk`` and ``ldpc_clk`` run from ``rx_clk25``. AXI accesses to core registers
       are answered SLVERR, also one in flight that the core has not answered. One that
       the core answered before the reset came can still be answered OKAY, with read data
       from before the reset. The AXI port itself keeps working, and ``ID`` and ``PARAM``
       read normally.
     - ``mac_desc_ready`` rises within 4 cycles. Core registers answer SLVERR until the bridge
       has seen the core leave reset, at most 8 ``aclk`` cycles after the core's own reset
       ends. The timebase is 0, the rate is 25G, and the configuration registers, patterns
       and counters hold their reset values. The shift table keeps its contents.
   * - ``aresetn``
     - The AXI port accepts nothing and sends no response. An access in flight is completed
       in the core or not at all, never in part. Bursts go on as before.
     - The port accepts an access within 4 ``aclk`` cycles.
   * - Both
     - Both of the above. The AXI port takes nothing and no burst runs.
     - Each domain leaves reset by its own row above, in either order. Core registers
       answer SLVERR until the bridge has seen the core leave reset.

``core_rst_n`` must stay low for at least four ``rx_clk25`` cycles, with ``rx_clk25``
running. The core's registers reset synchronously on ``core_clk``, which the reset moves to
``rx_clk25``. If the block was at 12.5G when the reset came, the forwarded clocks finish
their current ``rx_clk12`` high phase and restart from ``rx_clk25`` within 2.5 ``rx_clk25``
cycles of the pin falling. At power-up they run from ``rx_clk25`` within the same time, so
they are running before the minimum reset ends. Beyond the one event that can still go out
as the reset comes, the MAC sees no status for bursts in flight, and it must send their
descriptors again, after a new ``mac_tb_sync``. Both resets are asynchronous at the pins,
and each is timed inside the block from its pin to the register it reaches, with the
budget in the table above.

At power-up both resets are held together. The four-state reset bench holds them from time
0 with every register unknown, and checks that no control output is unknown once they are
released (see the table of measured figures).

After an ``aresetn`` alone, software cannot tell whether a write in flight took effect.
Configuration, pattern and shift-table writes give the same result when repeated, so
software simply repeats the write.

Loading after power-up
----------------------

The shift table is kept in SRAM, which no reset clears, and after power-up its contents are
undefined. Software loads it, together with the delimiter patterns and any configuration
that differs from the reset values, before the MAC sends the first descriptor. Writes must
be full words (``s_axi_wstrb`` of 4'hF), and every configuration, pattern and shift-table
write is refused with SLVERR while the core is busy, so loading happens while no burst is
scheduled.

1. Start the PHY clocks and ``aclk``, and release ``core_rst_n`` and ``aresetn``.
2. Read ``ID`` (0x4253_594E) and ``PARAM``, which gives ``CORR_TAPS``.
3. Read ``STATUS`` until the answer is OKAY, which shows that the core is out of reset.
4. Write ``WARMUP``, ``THR_SCALE``, ``THR_MIN``, ``SEARCH_LIMIT`` and ``LOCK_MAX`` where the
   reset values do not suit.
5. Write the 16 delimiter patterns, ``PAT_LO`` and ``PAT_HI`` at 0x100 + 8p and 0x104 + 8p.
6. Write the shift table, three words for each of the 45 block columns, and read it back.
7. Pulse ``mac_tb_sync``, then send descriptors.

After a later core reset, steps 3 to 5 and 7 are repeated. The shift table survives.

Tap *k* of a pattern is bit *k* of ``PAT_LO`` for *k* below 32 and bit *k* - 32 of
``PAT_HI`` above, with tap 0 first in time. A tap holds the delimiter's bit as sent, so a 1
matches a negative sample. Taps at and above ``CORR_TAPS`` are not used. If the delimiter is
longer than ``CORR_TAPS``, load its last ``CORR_TAPS`` bits, because the hand-off starts at
the sample right after the last tap.

The shift table comes from the base matrix of the upstream LDPC code in ITU-T G.9804.2.
Each column's 84-bit entry holds a 10-bit field for each of the seven block rows, and
several fields straddle two 28-bit words, so software builds the whole entry and writes all
three words. For example, row 5 of column 3 with a shift of 200 is the field 1 (valid) and
200, or 712, in bits 59 to 50. Its low six bits (8) go to bits 27 to 22 of ``SHIFT[3][1]``
at 0x434, which adds 0x0200_0000 there, and its high four bits (11) go to bits 3 to 0 of
``SHIFT[3][2]`` at 0x438, which adds 0xB.

Scan
----

In ``scan_shift`` mode (``scan_mode`` high), ``core_clk`` and every register clock run from
``scan_clk`` at up to 200 MHz, resets are held off, and the clock gates are open while
``scan_en`` is high. The block's 11,546 scan flops form 16 chains of 721 or 722 flops, from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. They invert the data in places, so a
shift test compares against each chain's own order and polarity. Leaving scan mode is not
glitch-free, and the ``aclk`` side is scanned too, so ``core_rst_n`` and ``aresetn`` must
both be asserted after it. The rate clocks must be low or running during scan.

In functional use the chip holds ``scan_mode``, ``scan_en`` and ``scan_clk`` low. The
``scan_in`` pins must be driven (tied or from the test controller), although nothing
reads them in function, and ``scan_out`` carries no meaning there. The block's
constraints hold ``scan_mode`` and ``scan_en`` at 0 in both functional modes, so a chip that
lets them move in function is outside what was timed.

In ``scan_shift`` the constraints hold only ``scan_mode`` at 1. ``scan_en`` is timed with its
budget of 2,000 ps from the port reference to every scan flop and clock gate, and the
capture paths are timed at the shift clock as well. ``scan_en`` reaches its loads through a
buffer tree (``scan_en_tree_*``) of 330 buffers, built at placement. The 19 scan flops of
the rate-clock domains that capture on the falling edge take ``scan_en`` half a shift cycle
after its launch, so they hang on the port buffer through a buffer of their own.

Supplies and IR drop
--------------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow corner and 0.77 V at
the fast one), and its ground VSS. Its supply pins are its M9 straps, 26 for each net,
1.6 um wide, running the height of the core from y = 2.151 to 142.569 um. VDD straps are
at x = 8.56 + 10.8k um and VSS straps at x = 5.36 + 10.8k um (left edges, k = 0 to 25).
The chip joins them with its own M9 straps over the same positions. The block's grid carries them down through M8 and M5 to
the M1 and M2 rails and the SRAMs' M4 straps.

The block is held to a static drop of 2.5% per rail at the typical corner, 17.5 mV of
0.7 V, measured from its own M9 supply pins, which its check treats as ideal sources. On
the chip the grid drops further between the bumps and those pins, and the two drops add.
The chip's grid therefore gets its total budget less the block's 2.5%. For example, a chip
that allows 5% from bump to transistor leaves 2.5% for its own grid down to each block's
pins. The block meets its share. Its measured drop, worst at the upper shift-table SRAM in
the north-east corner, is in the table of measured figures.

The drop figure is computed at the power of the ``workload25`` run at the typical corner.
It assumes 3.5 mW for each of the eight 256x128 banks and 0.6 mW for each of the three
64x28 shift-table SRAMs, 29.8 mW in all, added to what their typical-only Liberty views
give on that run. The block's total power and the macros' share of it are in the table of
measured figures. Most of the macro current is drawn in the bank row along the south
edge, and the chip's grid carries eight such blocks.

Modes and constraints
---------------------

The block is closed in three modes on one layout, with one SDC for each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Mode
     - ``core_clk`` from
     - Period
     - Notes
   * - ``func_25g``
     - ``rx_clk25``
     - 1,000 ps
     - Case analysis on the mux select keeps the ``rx_clk25`` path. Setup uncertainty 30 ps.
   * - ``func_12g5``
     - ``rx_clk12``
     - 2,000 ps
     - Case analysis keeps the ``rx_clk12`` path. Setup uncertainty 60 ps.
   * - ``scan_shift``
     - ``scan_clk``
     - 5,000 ps
     - ``scan_mode`` high and ``scan_en`` free, so shift, capture and ``scan_en`` paths are
       timed. Setup uncertainty 150 ps.

In both functional modes ``core_clk`` is a generated clock at the mux output whose master is
the selected rate clock, so its latency counts from the rate-clock pin. ``mac_clk`` and
``ldpc_clk`` are generated clocks on their output ports, and the north and east port delays
count from them. ``aclk`` (2,000 ps, setup uncertainty 40 ps) is asynchronous to the rest.
It crosses into ``core_clk`` only through the register bridge and the reset synchronizers,
and each crossing has a ``set_max_delay`` bound with its hold check set false. Hold
uncertainty is 8 ps on every clock. The timing corners are SS (0.63 V, 100 C), TT (0.7 V,
25 C) and FF (0.77 V, 0 C), with 5% on-chip variation, and the SRAMs' delays take a
further 10% because their views are typical-only.

At the chip, each instance can run at either rate on its own. The eight instances share no
path with each other, so timing every instance in both functional modes covers any mix of
rates.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/bsync/handoff/``,
reads each one back as the chip would, and fails if one of them does not load or breaks
one of the checks described below.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Use at the chip
   * - ``bsync.gds``
     - The filled layout, streamed through the platform's KLayout technology and layer
       map. The SRAM cells are empty, since the kit has no layout for its SRAM models.
     - Assembly, DRC and LVS, with the SRAM layouts merged in
   * - ``bsync.lef``
     - Abstract: the outline, the signal pins on their edges and layers, VDD and VSS on
       M9, the outline obstructed on M1 to M7 and the grid's straps on M8
     - Floorplan and routing
   * - ``bsync_MODE_CORNER.lib``
     - A timing model of ``func_25g`` or ``func_12g5`` at the slow, typical or fast corner,
       six in all, each with the cell ``bsync``
     - Chip timing with the block as a cell
   * - ``bsync.v``, ``bsync.physical.v``
     - The final netlist with scan, without and with the physical-only cells (fill and
       taps; the block has no decap cells). The second one also has the supply
       connections.
     - Simulation, equivalence and flat timing; LVS
   * - ``bsync.spef``
     - Parasitics of the final layout from the kit's one set of extraction rules, which
       serve all three corners
     - Flat timing across the boundary
   * - ``bsync.MODE.sdc``
     - The constraints of each of the three modes, in one file each, written by the timer
       from the layout with ``set_units`` at the top (ps and fF). They source nothing and
       read no variable. The port budgets count from named registers' clock pins, picked
       at the slow corner as the registers nearest the mean clock arrival, and the
       pins' drivers and loads are those the block was closed with.
     - Timing the block alone on its netlist and SPEF

How the modes are carried in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one model for each functional mode and corner, and the chip times each mode with
that mode's three models. A single model for both modes was not written, for three
reasons. The rate clock that times the core ports is chosen inside the block by the mux
select, which a model cannot hold by case analysis, so a merged model would time every core
port against both rate clocks at once. The forwarded clocks would then carry both rate
clocks, and every MAC and LDPC path would be timed between them as well. And the two modes
differ in their crossing bounds, which scale with the period. Scan shift has no model,
because the chip times its test paths flat or at the test controller's budgets.

In each model the core ports, including ``core_rst_n`` and ``scan_out``, are timed against
the mode's rate clock at its pin, through the mux and the tree. The AXI ports and
``aresetn`` are timed against ``aclk``. The forwarded clocks are plain clock paths from the
rate-clock pin, so that a generated clock on the instance's pin (as above) gets the
block's latency. The arcs carry the block's own on-chip variation and the SRAMs' 10%, and
the pins' drivers are left out, since the chip's netlist gives them. The pins that have no
arc are those that nothing times in function: ``scan_mode`` and ``scan_en``, held low, the
``scan_in`` pins, the reserved descriptor bits ``mac_desc_data[63:57]``, which nothing
reads, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are tied low.

Each forwarded-clock arc has one value for each load, the late one. Its early arrival is
about 16% shorter (see the table of measured figures), and a model cannot hold both, so
hold on the MAC and LDPC interfaces must be checked flat, on the netlist and SPEF, or with
that difference taken as margin.

How the views were read back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is loaded by the tool that the chip would use, in a session of its own (the
abstract once with each model).

- The abstract and each of the six models are read in a fresh OpenROAD session with the
  kit's technology LEF alone, and linked under a small top that instantiates ``bsync``.
  The check compares the abstract with the layout's outline and the interface
  specification's edges, the model's pins with the abstract's, and every model pin's arcs
  with the clock that should time it. Under the top, with clocks on the top's pins and
  the forwarded clocks generated on the instance's pins, no endpoint is left
  unconstrained.
- The netlist with physical-only cells is linked in OpenROAD against the kit's cell and
  SRAM abstracts, every supply pin is connected, and the netlist without them has the
  same logic cells.
- Each mode's SDC is read by OpenSTA with the netlist and SPEF, in an empty environment
  and from a folder of its own. A warning while reading, an object that matches nothing,
  an unconstrained endpoint, a net with loads but no parasitics, or any line that sources
  a file or reads a variable fails the check. The slack that these sessions give at the
  slow corner equals sign-off's to 0.2 ps in every mode.
- The GDS is read in KLayout, with one top cell ``bsync``, the abstract's outline, shapes
  on M1 to M9 and V0 to V8, a label on every signal pin, and a layout in every cell but the
  SRAMs.

What was not checked
--------------------

- No chip has been built with the views. The abstract, the models and the GDS have not
  been placed, routed, timed or verified at a top, and neither abutment of the chip's
  cells to the outline nor a block beside the PHY and the decoder has been tried.
- The models have not been compared with flat timing of the block at a top. They time the
  forwarded clocks with the late value only, and they have no arc for the reset's direct
  path from ``core_rst_n`` to ``mac_desc_ready``, which is bounded inside the block.
- The SPEF comes from the kit's one set of extraction rules, so the slow and fast corners
  have no worst and best parasitics of their own.
- The SRAM views are typical-only, so every timing, power and drop figure through an SRAM
  is an estimate, and the GDS has no layout for them.

Measured figures
----------------

Each figure names the run that gave it. Release 1.2 is the build described at the top of this
note (stages up to detailed routing at 72db79b, the timing ECO and everything after it at
36f1c3b), with the sign-off command, the clock report, the hand-off
views and the own checks run on its database. Rows marked "candidate" were read on the
release 1.2 candidate (72db79b, before the clock trim) and not measured again; the trim
changed only ``core_clk`` tree nets and the ECO's repairs. An estimate rests on the SRAMs'
typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - Sign-off command
     - SIGNOFF PASS, 29 passed with the lock compared; ``record`` passed against the record
       renewed from the candidate's database
     - release 1.2, ``signoff run``
   * - Clock report
     - 54 of 54 items pass; insertion 348.8 ps and PHY port registers 24.9 ps from the mean
       at the slow corner, the closest to their limits (350 and 25 ps)
     - release 1.2
   * - Outline, die and core
     - 285.12 x 144.72 um (41,262.6 um2), core 280.80 x 140.40 um
     - release 1.2
   * - Cells, area
     - 60,765 placed cells, 10,245.9 um2 of cells and 11,499.2 um2 of macros
     - release 1.2
   * - Setup slack, slow corner
     - func_25g +12.37 ps (sign-off command), func_12g5 +176.2 ps and scan_shift +137.3 ps
       (hand-off SDC)
     - release 1.2
   * - Hold slack, fast corner
     - met in all three modes, worst +5.02 ps
     - release 1.2, sign-off command
   * - Setup and hold slack of the hand-off SDC with the netlist and SPEF, slow corner
     - func_25g +12.4 and +28.3 ps, func_12g5 +176.2 and +28.3 ps, scan_shift +137.3 and
       +28.3 ps
     - release 1.2
   * - Interface margin beyond the budget, func_25g, slow corner, setup and hold
     - ``phy_data`` 324.9 and 108.3 ps, MAC inputs 84.4 and 190.5 ps, MAC outputs 140.2 and
       63.7 ps, LDPC outputs 294.4 and 52.9 ps, AXI inputs 765.2 and 33.9 ps, AXI outputs
       631.5 and 192.7 ps
     - release 1.2, hand-off SDC
   * - Interface margin beyond the budget, func_12g5, slow corner, setup
     - ``phy_data`` 897.2 ps, MAC inputs 504.4 ps, MAC outputs 560.2 ps, LDPC outputs
       814.4 ps
     - release 1.2, hand-off SDC
   * - ``aclk`` register arrival from its pin, mean
     - 102.4 ps slow, 77.0 ps typical, 64.0 ps fast
     - candidate, sign-off command
   * - Forwarded clocks' falling edge after their rising edge's latency, func_25g, late
     - ``mac_clk`` 26.1 ps slow, 17.1 ps typical, 12.2 ps fast, ``ldpc_clk`` 26.9, 19.0 and
       14.4 ps
     - candidate, hand-off models
   * - ``mac_clk`` and ``ldpc_clk`` at the pin's load used for the Liberty models (the
       models' clock paths), func_25g, rising late and early, falling late
     - ``mac_clk`` 353.8, 296.5 and 379.9 ps slow, 279.9, 235.6 and 297.0 ps typical,
       240.5, 202.6 and 252.7 ps fast. ``ldpc_clk`` 353.5, 296.7 and 380.4 ps slow,
       283.0, 238.6 and 302.0 ps typical, 245.4, 207.1 and 259.8 ps fast.
     - candidate, hand-off models (release 1.2's models give the same ``mac_clk`` rising
       late figures, 353.8, 279.9 and 240.5 ps)
   * - Rate switch
     - every core_clk phase at least 501.3 ps, switches within 3.25 ``rx_clk12`` cycles
       (slow and fast SDF)
     - release 1.2, rate-switch bench
   * - Four-state reset
     - no control output unknown after reset, known from 2,511.7 ps
     - release 1.2, reset bench
   * - Scan
     - 16 of 16 chains shift correctly, 22 lockup latches, the 19 falling-edge scan flops
       on chain 2
     - release 1.2, scan-shift bench
   * - Idle standard-cell power, typical corner
     - 2.734 mW of 19.677 mW at full load (13.90%), limit 15%
     - release 1.2, idle-power check
   * - SLVT share
     - 1,802 of 60,765 cells (2.97%), limit 35%
     - release 1.2, threshold-voltage check
   * - Power, typical corner, ``workload25``
     - 73.91 mW, of which 54.29 mW in the SRAMs (estimate), 7.88 mW in the clock network and
       1.60 mW leakage
     - release 1.2
   * - Static IR drop from the M9 pins, typical corner
     - VDD 1.87% (13.1 mV), VSS 1.28%, limit 2.5% (estimate)
     - release 1.2
