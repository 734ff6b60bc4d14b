Poinsettia-BSYNC integration notes
==================================

The OLT chip carries eight ``bsync`` blocks, one for each PON port. Each block takes its
port's upstream samples from the burst-mode PHY on its west edge, talks to the MAC and to
the AXI4-Lite fabric on its north edge, hands bursts to the LDPC decoder on its east edge,
and has its scan pins on the south edge. The ports and registers are specified in the
interface specification, and the sizes and budgets behind the figures below are derived in
the plan. None of the hand-off views has been built yet, so the figures here are the
plan's.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Edge
     - Ports
     - Clock
     - Connects to
   * - West
     - ``rx_clk25``, ``rx_clk12``, ``phy_data[99:0]``
     - ``core_clk``
     - The port's PHY, adjacent
   * - North
     - ``core_rst_n``, ``mac_clk``, ``mac_tb_sync``, ``mac_desc_*``, ``mac_stat_*``
     - ``mac_clk``, with ``core_rst_n`` asynchronous
     - The MAC
   * - North
     - ``aclk``, ``aresetn``, ``s_axi_*``
     - ``aclk``
     - The SoC fabric, 500 MHz
   * - East
     - ``ldpc_clk``, ``ldpc_data[99:0]``, ``ldpc_valid``, ``ldpc_cw_start``, ``ldpc_tag[7:0]``
     - ``ldpc_clk``
     - The LDPC decoder
   * - South
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``scan_clk``
     - The chip's test controller

Both rate clocks must run whenever the PHY is up. They come from the same PHY PLL, at
995.328 and 497.664 MHz. In functional use ``scan_mode``, ``scan_en`` and ``scan_clk`` are
held low.

Forwarded clocks
----------------

``mac_clk`` and ``ldpc_clk`` are ``core_clk``, forwarded from the block's clock tree to the
north and east edges. ``core_clk`` runs from ``rx_clk25`` for 25G bursts and from
``rx_clk12`` for 12.5G bursts, and it stops for up to 8 ``rx_clk12`` cycles (about 16 ns)
while the block switches between them. Every port on the MAC and decoder sides is launched
and captured on the rising edge of its forwarded clock, and the port budgets count from
that clock at the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - 25G
     - 12.5G
   * - ``mac_*`` in and out, on ``mac_clk``
     - 550 ps
     - 1,100 ps
   * - ``ldpc_*`` out, on ``ldpc_clk``
     - 450 ps
     - 900 ps

The MAC and the decoder must clock their interface registers from these pins, not from a
copy of a PHY clock. Because the forwarded clocks stop during a switch, nothing moves on
either interface while ``core_clk`` is held, so a descriptor presented by the MAC is never
lost and no stream word is sent. A MAC that runs its scheduler on a clock of its own needs
its own crossing behind the interface registers, for example an asynchronous FIFO.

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
times (about 2.2 s) ahead, and one that has already passed opens its window at once.

The FIFO holds four descriptors, and each leaves it when its window opens. The start should
place the window's first ``WARMUP`` words (16 after reset) in the preamble ahead of the
delimiter, since those words set the correlation floor, and the delimiter must end within
``SEARCH_LIMIT`` words (512 after reset) of the window's first word.

Gap before a change of rate
---------------------------

The MAC must leave at least 64 word times (about 64 ns) between the last sample of a burst
and the start of a burst of the other rate. Bursts of the same rate need no gap. The block
starts the rate switch 32 word times before the new burst's start, so the new window opens
on time after a switch of at most 16 word times. The other 32 word times cover the drain of
the old burst's stream, which ends 14 cycles after its last sample was on the pins, 14 word
times at 25G and 28 at 12.5G.

The descriptor of a burst at the other rate must therefore reach the head of the block's
FIFO more than 32 word times before its start, because the switch starts at once if it comes later and the window
then opens late. If the gap is shorter, or the old stream runs late after a false-start
recovery, the old stream ends with TRUNCATED and any search still running ends with MISSED
(cause 2). A lock check still running is held across the switch and reports after it.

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
       ``ldpc_valid`` are low. ``mac_clk`` and ``ldpc_clk`` run from ``rx_clk25``. AXI
       accesses to core registers, including one in flight, are answered SLVERR. The AXI
       port itself keeps working, and ``ID`` and ``PARAM`` read normally.
     - ``mac_desc_ready`` rises within 4 cycles. Core registers answer SLVERR until the bridge
       has seen the core leave reset, at most 8 ``aclk`` cycles after the core's own reset
       ends. The timebase is 0, the rate is 25G, and the configuration registers, patterns
       and counters hold their reset values. The shift table keeps its contents.
   * - ``aresetn``
     - The AXI port accepts nothing and sends no response. An access in flight is completed
       in the core or not at all, never in part. Bursts go on as before.
     - The port accepts an access within 4 ``aclk`` cycles.

The core's registers reset synchronously on ``core_clk``, which the reset moves to
``rx_clk25``, so ``rx_clk25`` must run during a core reset. If the block was at 12.5G when
the reset came, the forwarded clocks finish their current ``rx_clk12`` high phase and
restart from ``rx_clk25`` within 2.5 ``rx_clk25`` cycles of the pin falling. At power-up
they run from ``rx_clk25`` within the same time, so they are running before the minimum
reset of four ``rx_clk25`` cycles ends. The MAC sees no status for bursts in flight, and it
must send their descriptors again, after a new ``mac_tb_sync``.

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

Modes and constraints
---------------------

The block is closed in three modes on one layout, with one SDC for each mode. The SDCs are
built from shared files arranged by clock and interface.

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
     - ``scan_mode`` high, shift paths only. Setup uncertainty 150 ps.

In both functional modes ``core_clk`` is a generated clock at the mux output whose master is
the selected rate clock, so its latency counts from the rate-clock pin. ``mac_clk`` and
``ldpc_clk`` are generated clocks on their output ports, and the north and east port delays
count from them. ``aclk`` (2,000 ps, setup uncertainty 40 ps) is asynchronous to the rest.
It crosses into ``core_clk`` only through the register bridge and the reset synchronizers,
and each crossing has a ``set_max_delay`` bound with its hold check set false. Hold
uncertainty is 8 ps on every clock.

At the chip, each instance can run at either rate on its own. The eight instances share no
path with each other, so timing every instance in both functional modes covers any mix of
rates. The chip's MAC and decoder registers are timed against the forwarded clocks at the
block's pins, with the budgets above.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - View
     - Contents
     - Use at the chip
   * - GDS
     - The routed layout
     - Assembly, DRC and LVS
   * - LEF
     - Outline of about 270 by 135 um (the first synthesis sets the final size), pins by
       edge, supply pins on M9, and obstructions over the routing layers
     - Floorplan and routing
   * - Liberty
     - A timing model of func_25g at each corner. The core ports are timed against
       ``rx_clk25`` at its pin, through the clock mux and tree, and the AXI ports against
       ``aclk``. The pins' drivers are left out, because the chip's netlist gives them.
     - Chip timing with the block as a cell
   * - Netlist
     - The final Verilog netlist with scan
     - Gate-level simulation, equivalence, flat timing
   * - SPEF
     - Parasitics of the final layout at each corner
     - Flat timing across the hierarchy
   * - SDC
     - One file for each of the three modes, with the pins' drivers and loads that the
       block was closed with
     - The block's clocks, exceptions and port budgets in chip timing

The block uses M1 to M7 for signals and M8 and M9 for its grid, so the chip routes no
signal across it. Flat timing on the netlist and SPEF is the more exact check across the
block's boundary, and the Liberty model serves the chip's own closure.

IR drop
-------

The block is held to a static drop of 2.5% per rail at the typical corner, 17.5 mV of
0.7 V, measured from its own M9 supply pins, which its check treats as ideal sources. On
the chip the grid drops further between the bumps and those pins, and the two drops add.
The chip's grid therefore gets its total budget less the block's 2.5%. For example, a chip
that allows 5% from bump to transistor leaves 2.5% for its own grid down to each block's
pins.

Each block draws 29.8 mW in its macros (3.5 mW for each of the eight banks and 0.6 mW for
each of the three shift-table SRAMs), about 42.6 mA at 0.7 V, plus the power of its logic,
which the ``workload25`` power run will give and which has not been run yet. Most of the
macro current is drawn in the bank row along the south edge. The chip's grid carries eight
such blocks.

Scan
----

In ``scan_shift`` mode (``scan_mode`` high), ``core_clk`` and every register clock run from
``scan_clk`` at up to 200 MHz, resets are held off, and the clock gates are open while
``scan_en`` is high. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` on the south
edge. They invert the data in places, so a shift test compares against each chain's own
order and polarity.
