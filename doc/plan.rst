Poinsettia-BSYNC plan
=====================

Poinsettia-BSYNC finds the burst delimiter in the upstream sample stream of one 50G-PON
OLT port, hands the burst to the LDPC decoder aligned to its first codeword, and checks
that codeword's syndrome to confirm lock. The PHY delivers one 100-bit word of 25 soft
samples per cycle, on ``rx_clk25`` for 25G bursts and on ``rx_clk12`` for 12.5G bursts.
The block is built flat as one level, ``bsync``, on ASAP7 with eleven SRAM macros, and is
timed at SS (0.63 V, 100 C) with a 1,000 ps period at 25G. What the block shows at its
ports and registers is in the interface specification. This document is how it is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Modules
     - Job
   * - Clocks and resets
     - ``bsync_clocks``, ``bsync_clock_mux``, ``bsync_clock_gate``, ``bsync_sync``,
       ``bsync_reset_sync``, ``bsync_switch_timer``
     - Three-input glitch-free mux, root clock gates, forwarded clocks, reset
       synchronizers, switch-time counter on ``rx_clk25``
   * - Burst control
     - ``bsync_ctrl``, ``bsync_desc_fifo``, ``bsync_status``
     - Descriptor FIFO, timebase, windows, rate switch, replay and stream control, status
       events, write pointer
   * - Register bridge
     - ``bsync_axi_slave``, ``bsync_regs``
     - AXI4-Lite slave on ``aclk``, four-phase handshake into ``core_clk``, configuration,
       counters, shift-table access
   * - Pre-lock buffer
     - ``bsync_buffer``, ``bsync_bank``, ``bsync_sram_256x128``
     - Eight banks with their channel registers, one write and one read stream
   * - Search
     - ``bsync_search``, ``bsync_corr`` and its parts, ``bsync_detect``
     - 25 alignments by ``CORR_TAPS`` taps per cycle, floor, threshold, first crossing,
       best alignment
   * - Rewind
     - ``bsync_rewind``
     - Bank read data, 25-position realignment, hand-off output registers
   * - Syndrome
     - ``bsync_syndrome`` and its parts, ``bsync_sram_64x28``
     - Column assembly, 384-bit rotator, 2,688-bit syndrome, weight, lock decision,
       shift table

``bsync`` instantiates the units and holds no logic of its own beyond wiring.

Clocking inside the block
-------------------------

``bsync_clocks`` gives one ungated branch and nine gated branches of ``core_clk``. The
first four serve the datapath. The other five serve the control units, which change only
when a descriptor, a burst, a status event or a register access is in progress.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Branch
     - Registers
     - Enable
   * - ``core_clk``
     - timebase, rate, write pointer, gate enables, descriptor and status port registers,
       request synchronizer, forwarded clocks
     - always
   * - ``clk_in``
     - input register, pre-lock buffer and its channel registers
     - write stream or read stream active, or core reset
   * - ``clk_search``
     - search
     - search active (live or replay), or core reset
   * - ``clk_rewind``
     - rewind
     - hand-off stream active or draining, or core reset
   * - ``clk_syn``
     - syndrome and shift table
     - lock check active, shift-table access pending, or core reset
   * - ``clk_fifo``
     - descriptor FIFO entries, count, pointers and ready
     - descriptor in the port register, FIFO not empty, ready changed, or core reset
   * - ``clk_burst``
     - window compares, burst state, read port, entry pipeline, lock checks in flight,
       patterns for the correlator
     - head descriptor, window, stream, replay, lock check, hand-off output, or core reset
   * - ``clk_status``
     - status staging row and queue
     - new, staged or queued event, or core reset
   * - ``clk_access``
     - register bridge access sequence and event counters
     - request seen, access in progress, counted event, or core reset
   * - ``clk_config``
     - configuration and pattern registers
     - access in its execute step, or core reset

The datapath enables are registers of ``bsync_ctrl`` on ``core_clk``. A gate passes the edge
at the end of the cycle in which its enable is high. Every enable is high during the core
reset, so every register sees its synchronous reset ``core_rst``.

The control enables are combinational, from the unit's own registers and from the one
register outside it that can wake it: ``valid_q`` for the FIFO, the FIFO head for burst
control, the event lines for the status queue and the request synchronizer for the bridge.
None of them depends on a value that software writes, so no group can stop itself for good.
Each enable covers every cycle in which a register of the group could change, so gating
changes no cycle at the ports. A few registers of ``clk_burst`` and ``clk_status`` are loaded
in every cycle and hold a stale value while their gate is shut. Each is read only in a
window, stream, replay or with a staged event, and the gate is open in the cycle before
each of these, so the value read is the same as without the gate. The window compares
are stale in the first two cycles of a new head in any case, and no decision reads them
then (see Idle power and threshold voltage). The paths into the
control gates are single-cycle paths, without any timing exception.

Core reset
----------

``core_rst`` is active high, synchronous to ``core_clk``, and comes from a two-stage
synchronizer with asynchronous assertion. ``core_rst_n_async`` is the synchronizer's output
before it is inverted into ``core_rst``, low from the moment ``core_rst_n`` falls. It gates
``mac_desc_ready``. Functional registers use ``core_rst`` as a synchronous reset, or none
where their value is never read before it is written.

Pipeline
--------

Cycle 0 below is the cycle in which word *n* is on ``phy_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 1
     - Word *n* in the input register, presented to the search and the write channel
   * - 2
     - Write channel registers, bank written at the end of the cycle
   * - 1 to 8
     - Search, at most 7 cycles from its input to ``hit``
   * - 8
     - ``hit`` from the search. Burst control loads the DETECT event into the status output
       register and the read address of word *n* into the read channel registers
   * - 9
     - DETECT on ``mac_stat``. Bank read at the end of the cycle
   * - 10 to 13
     - Read data captured near the banks, bank select, realignment of words *n* and
       *n*\ +1, output registers
   * - 14
     - First stream word on ``ldpc_data``

This gives 9 cycles from the delimiter's word to DETECT (bound 10) and 5 from DETECT to
the first stream word (bound 6). The syndrome unit takes the realigned word one cycle ahead
of the output registers and reports at most 714 cycles after its first word, which with the
status register is within the 720-cycle bound.

Write pointer and lag
---------------------

The write pointer ``wr_addr`` is an 11-bit counter on the ungated ``core_clk`` that advances
in every cycle, whether or not a word is written. A word is written only while a write
stream is active. A read stream reads one word per cycle, so its lag, the write pointer
minus the read pointer, stays constant for the whole stream, across gaps between windows
too. Word address *w* is in bank *w* mod 8 at row *w* / 8. A write and a read meet in one
bank only when the lag is a multiple of 8.

The live rewind reads word *n* when the write channel holds word *n* + 7, so its lag is 7.
A replay starts two words before the word that holds the first new candidate, the sample
after the false delimiter's end, which covers the ``CORR_TAPS`` - 1 samples of history for up
to 51 taps. It is moved earlier by up to seven words so that neither its lag nor the lag of
the rewind that a detection in it starts is a multiple of 8. An assertion in
``bsync_buffer`` fails on any cycle with a write and a read in one bank.

The write stream of a burst runs from its window's first word until the burst's last sample
has been written by the current delimiter and its lock decision has been made, or until the
next window opens, a MISSED ends it, or a core reset comes. While an earlier burst's
rewind stream still reads, the write stream stays on until that stream ends, and a rate
switch stops it at once.

Unit contracts
--------------

Each unit is written and tested against these ports. ``clk`` is the unit's branch from the
table above, and ``rst`` is ``core_rst``.

``bsync_search #(TAPS)``
  Inputs ``word_valid``, ``word_data[99:0]``, ``word_addr[10:0]``, ``word_zero`` (the word
  counts as zero samples), ``pattern[TAPS-1:0]`` (stable while searching), ``arm`` (pulse
  with the first word of a window: clear history and floor, start the warm-up),
  ``warmup[7:0]``, ``thr_scale[7:0]``, ``thr_min[9:0]``, ``replay`` (pulse with the first
  word of a replay: clear history, keep the threshold), ``mask_addr[10:0]`` and
  ``mask_align[4:0]`` (with ``replay``: candidates that end at or before this sample are
  ignored), ``stop`` (end the search and ignore words in flight). Outputs ``hit`` (one cycle),
  ``hit_addr[10:0]``, ``hit_align[4:0]``, ``hit_peak[9:0]`` and ``threshold[9:0]``. The
  latency from a word to its ``hit`` is fixed and at most 7 cycles.

``bsync_syndrome``
  Inputs ``start`` (with the stream's first word, in which codeword 0 starts at sample 0),
  ``word_valid`` and ``word_data[99:0]`` (consecutive stream words from the first on),
  ``abort`` (the stream ended: drop the check if codeword 0 is not yet complete, otherwise
  finish it), ``lock_max[11:0]``, and the shift-table port ``tbl_req``, ``tbl_we``,
  ``tbl_col[5:0]``, ``tbl_word[1:0]``, ``tbl_wdata[27:0]``. Outputs ``result_valid`` (one
  cycle, at most 714 cycles after ``start``), ``result_lock``, ``result_weight[11:0]``,
  ``busy`` (a check is in progress), and ``tbl_ack`` (one cycle) with ``tbl_rdata[27:0]``.
  A ``start`` while the previous check finishes its last updates and weight is allowed. A
  table access is served in a cycle in which the check does not read the table, so it waits
  at most one cycle.

``bsync_clocks``
  Inputs ``rx_clk25``, ``rx_clk12``, ``scan_clk``, ``scan_mode``, ``scan_en``,
  ``core_rst_n``, ``aclk``, ``aresetn``, and from burst control ``rate_25g``,
  ``switch_req``, ``gate_in_en``, ``gate_search_en``, ``gate_rewind_en`` and
  ``gate_syn_en``. Outputs ``core_clk``, ``clk_in``, ``clk_search``, ``clk_rewind``,
  ``clk_syn``, ``mac_clk``, ``ldpc_clk``, ``core_rst``, ``core_rst_n_async``, ``aclk_rst``,
  ``switch_done`` and ``switch_words[5:0]``. Burst control changes ``rate_25g`` and raises
  ``switch_req`` in the same cycle, and stops the timebase. When the new rate clock runs and
  the word times that passed are counted, ``switch_done`` rises (on ``core_clk``) with
  ``switch_words``, the word times from the ``switch_req`` edge to the ``switch_done`` edge.
  Burst control adds them to the timebase in that cycle and drops ``switch_req``, and
  ``switch_done`` falls after that. The timebase is then within one word time of the true
  time.

``bsync_regs``
  On ``core_clk``. The four-phase request from ``bsync_axi_slave`` (``req``, ``req_we``,
  ``req_addr[11:0]``, ``req_wdata[31:0]``) and its answer (``ack``, ``ack_resp[1:0]``,
  ``ack_rdata[31:0]``). Outputs ``cfg_warmup``, ``cfg_thr_scale``, ``cfg_thr_min``,
  ``cfg_search_limit``, ``cfg_lock_max``, ``cfg_patterns[767:0]`` (pattern *p* in bits
  48p+47..48p), ``core_ready`` (out of reset, for the bridge) and the shift-table port.
  Inputs ``busy``, ``rate_now``, ``fifo_count[2:0]``, event pulses ``ev_detect``,
  ``ev_lock``, ``ev_false``, ``ev_missed`` and ``ev_trunc``, and the table answer.

``bsync_buffer``
  On ``clk_in``. Inputs ``wr_en``, ``wr_addr[10:0]``, ``wr_data[99:0]``, ``rd_en``,
  ``rd_addr[10:0]``. Output ``rd_data[99:0]``, a fixed number of cycles after ``rd_en``. The
  channel registers of each bank pair sit in the 16 um channel between them.

``bsync_rewind``
  On ``clk_rewind``. Takes buffer read data with the stream's alignment and length from
  burst control, and drives ``ldpc_data``, ``ldpc_valid``, ``ldpc_cw_start`` and
  ``ldpc_tag`` from registers. Gives the realigned word to the syndrome unit one cycle ahead
  of the output registers.

Memories
--------

The pre-lock buffer is eight ``fakeram_256x128`` banks, 2,048 words, 2.06 us at 25G. Only
100 of the 128 bits hold samples, and the other 28 are written as zero. The shift table is
three ``fakeram7_64x28`` side by side, addressed by block column. Both macros read and write
on the rising edge with ``ce_in`` high. A read returns the old contents of the row, and the
read data is undefined after a cycle without ``ce_in``. The behavioural models in
``rtl/models`` follow that, and return unknown data after such a cycle.

Latency budget
--------------

The requirements set three latency bounds at the pins, in cycles of the current rate: 10 from
the delimiter's word to DETECT, 6 from DETECT to the first stream word, and 720 from there
to LOCK or FALSE_START. The pipeline meets the first two with one cycle to spare and the
third with six. The chart follows word *n*, the word that holds the delimiter's last
sample, along the live path. Port rows show what is at the pins in a cycle, and the other
rows show the step that works in that cycle and loads its register at the end of it.

::

   cycle              0   1   2   3   4   5   6   7   8   9   10  11  12  13  14
   phy_data           n
   input register         n
   write channel              n                           n+7
   search                 s1  s2  s3  s4  s5  s6  s7
   hit, read address                                  n
   mac_stat                                               DET
   bank read                                              n
   read capture                                               n
   bank select                                                    n
   realignment                                                        n,n+1
   output registers                                                       w0
   ldpc_data                                                                  w0

Detection takes 9 cycles, one for the input register, seven for the search and one for the
status register. The search is the largest part. A split that fits the 1,000 ps stage is one
stage that negates each sample whose tap is 1, three stages of adder tree that bring 32
five-bit terms down to one sum per alignment (the narrow first levels two to a stage), and
three stages for the largest of the 25 sums, its lowest alignment and the compare with the
threshold. A term lies between -8 and +8, so 32 taps give sums within ±256 and 48 taps
within ±384, and both fit the 10-bit peak and threshold. With more than 32 taps the tree
gains a level, so the split has to be checked again if ``CORR_TAPS`` rises.

Note that the spare cycle on the detection bound cannot simply go to an eighth search
stage. The rewind reads word *n* in cycle 9 while the write channel holds word *n*\ +7, and
that distance is the live lag of 7. An eighth stage would move the read to cycle 10 and
make the lag 8, which meets the write in the same bank on every word (see Bank conflicts
below). A stage added anywhere on the detection path needs a matching stage in the write
channel.

The hand-off takes 5 cycles from DETECT. The bank is read at the end of cycle 9, and its
data is captured in cycle 10 in the channel beside the bank. The SRAM's clock-to-output of
218 ps becomes 240 ps with the 10% derate for a typical-only model, so this figure is an
estimate, and with the wire into the channel it takes most of a cycle. The 8-to-1 bank
select and the trip up into the strip above the banks take cycle 11, the 25-position
realignment over words *n* and *n*\ +1 (five levels of 2-to-1 multiplexers) cycle 12, and
the output registers at the east edge cycle 13. The spare cycle here is kept for a second
wire stage in case the rewind ends up farther from the east edge than planned. A stage
after the bank read does not change the lag.

The lock decision is bounded by the codeword. Codeword 0 is 17,280 samples, 691.2 words,
so its last five samples are in stream word 691. The syndrome unit takes each word one
cycle ahead of the output registers, so it has word 691 at ``start`` + 691, and the next 23
cycles cover the seven row updates of the last column, the rotator and weight pipelines
and the compare. This gives ``result_valid`` at most 714 cycles after ``start``. A column is
384 samples, about 15.4 words, while its seven updates take seven cycles, so the updates
keep pace with the stream and only the last column's work lies after the last word. The
status register adds a cycle and the one-cycle lead takes it back, so LOCK or FALSE_START
appears at most 714 cycles after the first stream word. The 6 cycles left also cover a
LOCK that goes out one cycle late behind a DETECT from the same cycle.

Bank conflicts
--------------

Word address *w* lies in bank *w* mod 8, so a write and a read in the same cycle fall in one
bank exactly when their addresses differ by a multiple of 8. Both pointers advance by one
word a cycle, so the lag stays the same for a whole stream. A stream therefore meets the
write either never or on every word, and a single-ported bank cannot serve the second case
at all. The lag of every read stream must not be a multiple of 8.

For example, take a delimiter whose last sample is in word 1,000. In cycle 9 the rewind
reads word 1,000 (bank 0, row 125) while the write channel writes word 1,007 (bank 7). One
cycle later it reads word 1,001 in bank 1 against word 1,008 in bank 0, and the two never
share a bank. With a lag of 8, words 1,000 and 1,008 would both be in bank 0, and so would
every later pair.

The live lag of 7 comes straight from the chart above. It is the same for every alignment,
because the rewind reads the word that holds the delimiter's last sample first, even when
the stream starts in the next word (alignment 24). The write pointer runs freely for the
same reason. If it stopped during a gap between windows while a stream was still being
read, the lag would shrink by the length of the gap, and a gap of 7 words would turn the
live lag of 7 into 0.

A replay chooses its own first word. It starts two words before the word that holds the
first candidate after the false delimiter's end, which gives that candidate its full
history of ``CORR_TAPS`` - 1 earlier samples for any ``CORR_TAPS`` up to 51. The start is
then moved earlier, a word at a time and by at most seven words, until neither the replay's
lag *L* nor *L* + *R* is a multiple of 8, where *R* is the fixed delay from the replay's
read of a word to the rewind's read of the same word after a detection in it. At most two
of the eight residues of *L* are excluded, so a start within seven words always exists.
Candidates that end at or before the false delimiter's last sample are masked, so an
earlier start never finds the false delimiter again.

As an example, let a false delimiter of 32 taps end at sample 10 of word 1,000. The first
new candidate ends at sample 11 of word 1,000, and its history reaches back to sample 5 of
word 999. The replay starts at word 998. If the write pointer stands at 1,734 when the
replay reads its first word, *L* is 736, which is 92 x 8, so the start moves to word 997 and
*L* becomes 737, provided that 737 + *R* is not a multiple of 8 either.

Buffer depth
------------

The pre-lock buffer holds 2,048 words, 2.06 us at 25G and twice that at 12.5G, where a word
spans two word times. Its depth is set by false-start recovery rather than by the burst. A
lock decision reaches ``mac_stat`` at most 728 cycles after the delimiter's word was on the
pins (14 cycles to the first stream word and 714 after it). If it is FALSE_START, the replay
goes back to just before that delimiter, two words for the history and up to seven for the
bank rule, so it runs about 730 to 740 words behind the pins. A detection in the replay
starts a new stream at about the same lag, and its lock decision comes some 730 cycles
later, so a second recovery runs about 1,480 words behind.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Read stream
     - Lag behind the pins
     - Outcome
   * - Live rewind
     - 9 words
     - stream
   * - First recovery
     - about 740 words
     - replay
   * - Second recovery
     - about 1,480 words
     - replay
   * - Third recovery
     - about 2,220 words
     - MISSED (cause 1)

The interface specification sets the largest lag at 2,032 words, which keeps 16 words, two
rows of every bank, between the write and the oldest word still to be read. Each recovery
adds about 730 words, so two always fit and a third never does. A buffer of 1,024 words
would have held one. The eight banks of 256 rows give exactly 2,048 words and make the bank
index the low three bits of the address.

Rate switch
-----------

A rate switch moves ``core_clk`` from one rate clock to the other through the glitch-free
mux. Each rate side requests its clock when the select points at it and the other side's
enable is low, passes the request through two flops on the falling edge of its own clock,
and opens its gate on the result. Counting those edges gives the longest time from the
select change to the first edge of the new clock, here in cycles of ``rx_clk12`` (2,009 ps).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - 25G to 12.5G
     - 12.5G to 25G
   * - Old side sees the select and closes
     - 0.75
     - 1.5
   * - New side sees the old side closed
     - 2
     - 1
   * - New gate passes its first rising edge
     - 0.5
     - 0.25
   * - Total
     - 3.25
     - 2.75

With the flop and gate delays this is about 3.5 cycles, or 7 ns, against the limit of 8
cycles. The rate-switch simulation measures it on the RTL and on the SDF-annotated netlist,
together with a core reset in mid-burst at 12.5G.

A core reset forces the select to ``rx_clk25`` and also clears the ``rx_clk12`` side's two
flops asynchronously, straight from ``core_rst_n``. The ``rx_clk12`` gate's latch takes the
cleared enable only while ``rx_clk12`` is low, so a high phase in progress ends normally.
The ``rx_clk25`` side then sees the other enable low and starts through its own two flops,
so ``core_clk`` runs from ``rx_clk25`` within 2.5 ``rx_clk25`` cycles of the pin falling,
from any state including the unknown one at power-up. This is what lets the minimum core
reset of four ``rx_clk25`` cycles give every synchronous reset its edges. The gap between
the last ``rx_clk12`` high phase and the first ``rx_clk25`` one is at least half an
``rx_clk25`` period. The clear is held off in scan mode. Because ASAP7 scan flops have no
asynchronous reset, the scan stage leaves these two flops out of the chains, as it does
the reset synchronizers.

Burst control starts a switch 30 to 32 word times before the head descriptor's start. The
clock is held for at most 16 word times, the ``switch_done`` handshake takes a few cycles
of the new clock, and the window opens on time. A stream still running when the switch
starts ends with TRUNCATED, and a search with MISSED (cause 2), so nothing left over from
the old rate can push the switch past the next start. This is also where the MAC's gap of
64 word times comes from. The first 32 cover the normal drain of the old stream, which
ends 14 cycles after the burst's last sample was on the pins, 14 word times at 25G and 28
at 12.5G. The other 32 are the switch's lead. A stream that runs late after a false-start
recovery is cut off with TRUNCATED.

The timebase stops with ``core_clk``. The switch timer on ``rx_clk25``, which never stops,
counts word times from ``switch_req`` until it sees the new side enabled, and then holds its
count. Its done flag crosses into ``core_clk`` through a synchronizer, and only then is the
held count read, so no running multi-bit value crosses the clocks. A fixed number of word
times for the handshake is added for each direction, so ``switch_words`` covers the time up
to the ``switch_done`` edge.

No phase of ``core_clk`` may be shorter than 500 ps. The rate clocks' half periods are
502.35 ps at 995.328 MHz and 1,004.7 ps at 497.664 MHz, so at 25G the path from the pin to
the mux output may distort the duty cycle by 2.35 ps at most. The fall delay minus the
rise delay along that path is held within 2 ps at every corner, which leaves 0.35 ps. A
single gate cannot hold it. An OR3 is a NOR3 and an inverter, and only the falling edge
passes the NOR3's rise through three PMOS in series, so an OR3x2 falls 15 ps slower than
it rises at SS and no size of it comes within 10 ps. The combining gate is therefore two
NOR3x1 in series, the second with its other inputs tied low, and the active side enters
pin A of both. Each edge rises through one NOR3 and falls through the other, so the slow
rise lies in both edges' paths and cancels at every corner. What is left comes from the
stages' different loads (a NOR3 input against the trunk driver) and from the pin buffer
and side gate, which are not paired. The clock tree stage makes both NOR3 SLVT, as it does
every head cell. Release 1.1's clock report gives at most 1.3 ps at every corner in both
functional modes, where STA on route 5 gave 16.9, 10.9 and 8.2 ps with the OR3x2 at the
slow, typical and fast corners. The cost is one more gate in the head, whose rising edge
reaches the mux output 21 ps later at SS. The side gates keep their latches, so an enable,
including the asynchronous clear of the ``rx_clk12`` side, reaches the combining gate only
while its clock is low, and the mux stays glitch-free and break-before-make. The
simulation measures every phase at the mux output with both rate clocks at their true
frequencies. It must run with a time precision of 10 fs or finer, because at 1 ps the half
period of 502.35 ps cannot be represented.

Clock tree
----------

Both rate clocks enter on the west edge, level with the top of the bank row, and the
glitch-free mux sits beside the pins. A spine of two buffer stages runs east from the mux
along the top of the banks. The root gates are placed where their registers are, one per
region at the centroid of that region's sinks, and each takes its clock from the spine net
that passes it. Under each gate there are at most two buffer levels, a branch level and a
leaf level. Each bank's clock pin is at the top of its pin edge, so the bank clocks lie
close to the spine. ``mac_clk`` and ``ldpc_clk`` leave the ungated branch at leaf-level
buffers near the north and east edges. ``aclk`` has a small tree of its own, and
``scan_clk`` is the mux's third gated input, so no separate scan mux sits in the
``core_clk`` path.

The two functional modes share the tree from the combining gate on. The rate paths differ
only in their pin buffer and side gate, which are the same cells with matched wires, so a
tree built in ``func_25g`` serves ``func_12g5`` within a few picoseconds. The project's skew
and insertion script checks both modes at every corner once the tree is built, because the
command counts only one level's registers and no SRAM clock pin.

The targets are 350 ps of insertion delay from the rate-clock pin to every ``core_clk``
register and SRAM clock pin, and 80 ps of skew among them. The far sinks lie in the
north-east corner, 270 um east of the clock pins and 51 um north.

Insertion budget
~~~~~~~~~~~~~~~~

The first tree put every root gate in one row at the centroid of all sinks, so each gate's
branch spanned its whole unit. Release 1.0 (route 7) measured 400.7 ps at the slow corner.
Its input branch, at the west edge and in the four bank channels, needed four buffer levels
under its gate (188.4 ps below the gate), and balancing then padded the other branches up
to it. We now place the gates where their registers are and plan the insertion by stage.
Every budget below comes from a stage measured at the slow corner on the extracted
parasitics of route 7 or route 8, in the stage tables of those runs.

.. list-table::
   :header-rows: 1
   :widths: 14 38 34 14

   * - Stage
     - Contents
     - Measured stage
     - Budget (ps)
   * - Head
     - Pin buffer, side gate and combining gate (two NOR3), unchanged
     - Pin to mux output, 76.8 ps on route 7 and 76.9 ps on route 8
     - 77
   * - Spine
     - Two BUFx24 SLVT stages of about 125 um each on M6 and M7, with the gates tapped
       from their nets
     - Route 8's trunk driver and 147 um of spine on M6 and M7, 49.7 ps. Route 7's hub
       driving 13 loads over 178 um, 38.5 to 50.0 ps
     - 105
   * - Gate
     - One ICGx8DC SLVT or larger per region at its sinks' centroid, with its net to the
       branch buffers
     - Route 7's ICGx4 root gates driving one buffer about 60 um away, 33.1 to 38.8 ps
     - 45
   * - Below the gate
     - A branch level and a leaf level, on the signal layers
     - Route 7's latest path, 36.3 to 39.8 ps for each buffer level
     - 88
   * - Total
     -
     -
     - 315

The head is not changed, so its budget is what both routes measured from the pin to the
mux output.

The spine was 57.4 ps in route 7's trunk driver, whose 147 um of wire lay on M4 and took
26.9 ps. Route 8 put the same spine on M6 and M7, and the driver and its wire came to
49.7 ps (31.1 ps in the cell and 18.6 ps in the wire). A stage of 125 um is shorter than
that, but the second stage also carries the gates' taps. The nearest measured stage with
taps is route 7's hub, a BUFx24 driving 13 loads over 178 um, which took 38.5 ps to the
latest sink's gate and 50.0 ps at most. We budget each stage at 52.5 ps, so the far east
gate's clock pin is reached 105 ps after the mux output. The west gates are tapped from the
first stage's net, about 50 ps ahead of the east ones, and their branches carry that delay.
This costs cells but not insertion.

On route 7 each root gate was an ICGx4 driving one buffer about 60 um away, about 8 fF,
and took 33.1 to 38.8 ps with its net. The two gates that the stage table details took
25.4 and 28.5 ps in the cell and 7.8 and 6.7 ps in the wire. The kit's SLVT table at the slow corner gives 27.7 ps for that load at 30 ps of
input slew, which agrees with the cell figures. A gate that drives about eight branch
buffers itself sees eight BUFx24 inputs (18.8 fF) and about 130 um of wire, some 32 fF in
all. From the same table an ICGx4 then takes 54.2 ps with 85 ps of output slew, which also
slows every branch buffer behind it, and an ICGx8DC takes 32.0 ps with 44 ps of slew. We
allow about 13 ps for the 130 um net, against 6.7 and 7.8 ps on route 7's 60 um gate nets,
so the gate's budget is 45 ps.

Route 7's latest path went through three branch levels and a leaf under its gate, at 36.3,
39.2, 39.8 and 39.0 ps, each a BUFx24 with a net of 42 to 79 um on the signal layers. Two
levels at 44 ps each give 88 ps and leave about 4 ps a level for leaves that spread wider.
The same path's third branch level drove 12 leaves and its leaf 31 sinks, so a gate driving
about eight branch buffers of twelve leaves of thirty sinks serves up to about 2,900 sinks.
A unit whose registers span more than about 100 um gets one gate per region, each with the
unit's enable and test enable. The input branch therefore gets one gate at the west edge
and one per bank channel, and the syndrome and search branches as many as their spread and
the two-level limit need. Only the spine's two nets take M6 and M7. Branch and leaf nets
stay on the signal layers, because on route 8 the input branch's two nets above its leaves,
with 17 and 20 pins on M6 and M7 alone, took 24.2 and 66.0 ps of wire through their via
stacks.

The total is 315 ps, 35 ps under the specification's 350 ps. The 35 ps is kept for stages
that come out longer than the ones they were derived from (design review, DR-14 and DR-15).
The stage table of every build, at the tree stage, at the global route and on the extracted
database, is compared with this budget, and the next change is made at the stage that is
over it.

Where delay may go
~~~~~~~~~~~~~~~~~~

No delay buffer goes on the path of the latest sink. Delay is added only where one of three
targets needs it, and each is measured at every corner in both functional modes:

- Skew. No sink may be more than 65 ps ahead of the latest, which is the specification's
  80 ps less 15 ps for the spread between corners.
- The port-register window, below.
- The forwarded-clock margin, below.

As built
~~~~~~~~

The tree stage builds this plan with four changes, each made at the stage that was over
its budget in the trials recorded in the run records (clock tree, second plan).

- Only the three units of more than 1,000 sinks are cut into regions. The input branch gets
  a gate at the west edge and one per bank channel, and the search and syndrome branches
  two gates each, so the tree has 16 gates. Burst control, the register bridge, status,
  the FIFO, rewind and the ungated registers keep one gate or tap each.
- Each gate takes its clock through a BUFx8 tap buffer on the spine's row, level with the
  gate, and the tap drives the wire to the gate at its region's centre. An ICGx8DC's clock
  pin is 5.9 fF, and sixteen of them with their taps put over 100 ps of wire on each spine
  net at the tree stage. The tap is a stage that the budget above does not have, about
  30 ps at the global route.
- The router gives the clock layers to every net above the leaves, so the spine's two nets
  alone are routed again on M6 and M7 at the end of global routing.
- Delay for skew is added at the tree stage in whole BUFx2 buffers ahead of a gate's tap.
  The placement estimate there takes wire slower than the global route does, since the
  tree's nets count as signal nets until the global route marks them as clock nets and the
  estimate gives them the signal wire, so unpadded wire-heavy paths gain on padded ones
  later. The tree stage therefore pads only the gates
  more than 75 ps ahead of the latest sink. Port registers are padded to within 15 ps of the
  register mean and the forwarded-clock buffers to 40 ps after it. The port window leaves
  10 ps to its sign-off figure. The forwarded clocks' 40 ps is judged at the slow corner,
  where release 1.1's tree (padded to 28 ps) left mac_clk 17.1 ps after the mean at the
  fast corner against 18: a lead made of delay cells shrinks with them there.
- The timing ECO starts with a clock trim on the routed tree, timed on extraction in
  ``func_25g`` at the slow corner. A gate whose sinks come later than 345 ps loses delay
  buffers nearest its clock pin until they do, as long as its port registers stay within
  15 ps ahead of the register mean, and in a gate without delay buffers a late leaf moves
  to the branch of its gate nearest to it. Release 1.2's layout needed one buffer off
  bank 0's west gate, whose region lies beside the clock head and had got nine on the
  estimate, and one leaf of the syndrome gate moved from a branch 48.6 um away to one
  11.4 um away.

Each bank was to be clocked no later than its channel registers. The SRAM model asks for
50 ps of hold on every input, and a bank clocked after its registers needs that much more
delay on each of its 110 switching inputs. In the tree as built each SRAM clock pin has a
leaf buffer of its own under the nearest branch, and at the tree stage the banks came 2 to
12 ps after their channel registers' mean and the shift tables 29 to 31 ps after. The
difference is left to hold repair. That hold figure comes from the typical-only model, so
the buffer counts that follow from it are estimates.

Port registers
--------------

The command checks the clock arrival at every register on a port path against the mean
clock arrival over all registers of that clock, and every one must lie within 5% of the
period of that mean, 50 ps at 25G and 100 ps at 12.5G. The port budgets in the constraints
count from the same mean. We hold every ``phy``, ``mac`` and ``ldpc`` port register within
25 ps of the mean clock arrival over all ``core_clk`` registers, at every corner, which
leaves half the window for the way the corners pull branches apart. The mean over the port
registers alone is not the reference. Route 8 kept its port registers within 19.2 ps of
their own mean, while the command failed one bank channel register at 53.2 ps against
50 ps. The early west branches of this tree move the all-register mean further from the
``ldpc`` registers at the east edge (design review, DR-17).

The 80 ps skew target alone does not keep them inside. If most registers are clocked near
0 ps and the ``ldpc`` registers 80 ps later, the mean lies near 0 ps and the ``ldpc``
registers 80 ps from it, outside the window at 25G although the skew is met.

``mac_clk`` and ``ldpc_clk`` leave the tree at leaf-level buffers, so they reach their pins
about when the registers see ``core_clk``. In ``scan_shift`` both pins are outputs like the
others, with a minimum output delay of 0 against the mean ``scan_clk`` arrival, so each pin
must arrive at least the 8 ps of hold uncertainty after that mean. Each pin's arrival is
held at least 18 ps after the mean clock arrival over all registers, 8 ps of hold
uncertainty and 10 ps of margin, at every corner in the functional modes and in
``scan_shift``, and delay may be added ahead of the pins for it. Route 8 took both clocks
from the ungated branch's first level and failed output hold in ``scan_shift`` by 8.5 ps
(design review, DR-16).

The 25 ps also bounds the hold margin on the west edge. The PHY input minimum delay counts
from the mean clock arrival over all ``core_clk`` registers. It is 40 ps at 25G and 80 ps at
12.5G, and the hold uncertainty is 8 ps in both modes. At 25G a ``phy`` register clocked
25 ps after the mean sees its data change 15 ps after its own clock edge, which leaves 7 ps
over the uncertainty before its own hold time at the fast corner. The pin buffer, the input
wire and any hold buffer provide the rest. At 12.5G the same register keeps 47 ps. In
``scan_shift`` the phy pins have a minimum input delay of 0 against the mean ``scan_clk``
arrival, so there the data path alone covers the register's lateness and the uncertainty
(design review, DR-18).

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, at 52% utilization at the floorplan,
where utilization counts standard-cell area (scan flops included) and macro area against
the core area. A ``fakeram_256x128`` is 16.72 by 84.0 um and a ``fakeram7_64x28`` is 14.63
by 6.0 um, so the eleven macros take 8 x 1,404.5 + 3 x 87.8, or about 11,500 um2. The
standard cells come to about 7,500 um2, some 50,000 cells at 0.15 um2 on average. The core
is then (7,500 + 11,500) / 0.52, about 36,500 um2, and a 2:1 outline of that area is about
270 by 135 um. These are planning figures. The first synthesis gives the real cell area and
sets the final outline.

::

                    north: core_rst_n  mac_clk  mac_*  aclk  aresetn  s_axi_*
            +----------------------+-----------------------------------------------------------+ 135 um
            |                      | burst control    register bridge   shift-table SRAMs      |
            | correlator and       | window control                     syndrome               | east:
            | detector             |                                    rewind                 | ldpc_clk
            |                      |                                                           | ldpc_*
   rx_clk25 [mux]==================+====+====+====+====+====+====+====+====+====+====+====+====+ 84 um
   rx_clk12 |                      |B0 >| ch |< B1|B2 >| ch |< B3|B4 >| ch |< B5|B6 >| ch |< B7|
            |                      |    |    |    |    |    |    |    |    |    |    |    |    |
   phy_data |                      |    |    |    |    |    |    |    |    |    |    |    |    |
            |                      |    |    |    |    |    |    |    |    |    |    |    |    |
            |                      |    |    |    |    |    |    |    |    |    |    |    |    |
            |                      |    |    |    |    |    |    |    |    |    |    |    |    |
            +----------------------+----+----+----+----+----+----+----+----+----+----+----+----+ 0 um
            0  south: scan_*       72 um                                                 270 um

The ``=`` line is the ``core_clk`` trunk, and ``>`` and ``<`` mark the pin edge of each
bank. The correlator and detector take the west 70 um at full height, beside the sample
pins, because every sample fans out to 25 adder trees there. The eight banks form a row
flush with the south and east edges. Each pair faces a 16 um channel, with the west bank
mirrored so that its pins face east, and the pairs abut back to back, because a row
segment under 14 um would get no tap. The bank row is 4 x (16.72 + 16 + 16.72), about
198 um, which with the correlator's 70 um leaves about 2 um of the width. Each channel holds
its two banks' address, write-data and read-capture registers with their hold buffers, so
the bank read reaches a register within a few microns.

The strip above the banks is 51 um high. It holds burst control, the window control, the
register bridge, the rewind and the syndrome unit, with the shift-table SRAMs beside the
syndrome unit and the rewind toward the east, under the ``ldpc`` pins. The ``ldpc`` pins
take the 51 um of the east edge above the banks, and the scan pins the 72 um of the south
edge below the correlator, since the banks fill the rest of that edge. Standard cells fill
about 7,500 of the 25,000 um2 outside the macros, 30%, which leaves room for the hold
buffers and the clock tree that placement adds.

Signals route on M1 to M7. Power uses M1 and M2 rails, M5 straps that also cross the banks
to reach their M4 power pins, and a grid on M8 and M9 that carries the block's supply pins.

Power grid and IR drop
----------------------

Static IR drop must stay within 2.5% per rail at the typical corner, which is 17.5 mV of
0.7 V on VDD and as much on VSS. The command computes it at the workload's power, with
3.5 mW added for each bank and 0.6 mW for each shift-table macro, and feeds each rail over
its M9 supply pins. On route 5 the instances drew 73.7 mW: 45.6 mW in the banks, 8.7 mW in
the shift tables and 19.3 mW in the logic.

The load is far from even. Current density, at 0.7 V:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Load
     - Power and area
     - Current
     - Density
   * - Logic
     - 19.3 mW on 27,900 um2
     - 27.6 mA
     - 1.0 uA/um2
   * - Bank
     - 5.7 mW on 16.72 x 84 um
     - 8.1 mA
     - 5.8 uA/um2
   * - Shift table
     - 2.9 mW on 14.63 x 6 um
     - 4.2 mA
     - 47 uA/um2

A shift table draws 2.3 mW of its own Liberty power besides the 0.6 mW added, on a
sixteenth of a bank's area, so the three tables in the north-east corner set the grid. A
strap of width w and sheet resistance R on a pitch p, fed at both ends by the layer above
at a span L, collects J·p per micron and drops at most J·p·R·L²/(8w) at mid-span. A via
array drops the current of its p by L share through its cut resistance over the number of
cuts. The sheet resistances are the kit's as sign-off reads them: M4 0.487, M5 0.463, M8
and M9 0.401 ohm a square; V4 and V5 11.8, V6 and V7 8.2 and V8 6.3 ohm a cut.

Each layer's share at the shift tables, with these formulas, for route 5's grid and the
present one:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Route 5
     - Present grid
     - What sets it
   * - M4 bars, V4
     - about 12 mV
     - about 3 mV
     - M5 pitch over the table (bar run to the nearest strap)
   * - M5, 0.12 um
     - 58 mV (p 5.4, L 21.6)
     - 3.2 mV (p 2.7, L 7.2)
     - M5 pitch and M8 pitch
   * - V5 to V7 stack, 8 cuts a layer
     - 19 mV (5.5 mA a stack)
     - 3.2 mV (0.9 mA)
     - the M5 by M8 area each stack serves
   * - M8, 1.6 um
     - about 8 mV (tables beyond the last M9 strap)
     - 1.2 mV (p 7.2, L 10.8)
     - M9 pitch
   * - M9, 1.6 um
     - none (fed along its length)
     - none
     -

These are single-path bounds and do not add up exactly, since the mesh shares current
between paths. The logic alone would need little: with 1.0 uA/um2, M5 at 5.4 um and M8 at
21.6 um drop about 1 mV. The banks' 5.8 uA/um2 gave 7 mV on route 5's grid. So:

- M1 and M2 rails of 18 nm on every row, as the cells need them.
- M5 straps 0.12 um wide, VDD and VSS 0.192 um apart, every 2.7 um. This is the width
  whose stacked vias and spacing passed the deck on route 5; the pitch brings five or six
  straps of each rail across every shift table. The offset keeps each strap at least
  150 nm from the banks' and tables' signal pins.
- No straps on M6 and M7, which stay signal layers. M5 reaches M8 through stacks of eight
  rows of cuts with a cut pitch of 78 nm, whose M6 and M7 landings are 0.6 and 1.6 um
  long.
- M8 straps 1.6 um wide, 1.6 um apart, every 7.2 um (pdngen wants at least 6.4 um for
  this width and spacing).
- M9 straps 1.6 um wide every 10.8 um, which puts one of each rail over the shift tables.
  They are the block's supply pins, joined to M8 by 14 by 14 cuts at a pitch of 114 nm.

On route 5's cells and workload this grid estimates 13.1 mV, 1.87%, on VDD and 9.0 mV,
1.28%, on VSS, against 66.6 and 60.7 mV with route 5's grid (run record IR 1).

The straps take these shares of the signal tracks, counting each strap's width and its
spacing to a minimum-width wire: on M5 10 of every 56 tracks, 18%, against 9% with route
5's 5.4 um pitch, where signals used 3% of M5. On M3, M4, M6 and M7 they take only the
short landings of the via stacks. Global routing's resources on route 5's cells fall by
7.1% on M5, 3.6% on M3, 3.1% on M6, 2.4% on M4 and less than 0.5% on M2 and M7 against
route 5's grid.

The 2.5% is the block's own drop, from its M9 pins. On the chip the drop from the bumps to
those pins comes on top of it, as the integration notes explain under IR drop.

Idle power and threshold voltage
--------------------------------

With no window open, standard-cell power may be at most 15% of full load. The root gates
provide this. In idle all nine gated branches are stopped, apart from a register access,
and what still runs is the ungated branch, the trunk that feeds the root gates, and
leakage. The ungated branch holds the timebase, the write pointer, the descriptor and
status port registers, the gate enables and the forwarded clocks. Of these only the 32-bit
timebase and the 11-bit write pointer change in idle. The input
registers are gated as well, because the PHY keeps delivering samples between bursts, and
100 input flops and the correlator's history would otherwise toggle every cycle. The figure
is the ratio of standard-cell power in the ``idle`` run to that in the ``workload25`` run,
both on the final netlist at the same clock. Release 1.1 measured 14.36% (run record of
release 1.1).

The datapath gate enables are registers, so each follows its condition in the clocking table one
cycle later. It then stays high for four more cycles, ten for the search gate, which covers
the stages still in flight behind the last cycle that needed the clock. A window opens only
in a cycle in which the input gate has already passed an edge and the search gate is open.
Both enables rise with a head descriptor whose start is within 32 word times or has passed,
so the gates are normally open long before the window. They also rise for every new head
during the two cycles in which the window compares still hold the start of the slot's
previous descriptor. Without that, a descriptor taken after its start into a slot whose
old start lies ahead of the timebase would find the gates shut and open its window two
cycles late. With it, such a descriptor opens its window as early as the interface
specification allows (Burst sequence), and how long a gate stays open shows only in power.

Synthesis maps the whole design to LVT, the ``aclk`` domain included. The clock tree stage
builds the clock path from SLVT cells: the head's gates, the spine and its tap buffers, the
root gates, the forwarded-clock buffers and the branch, leaf and delay buffers. The later
stages load all three flavours, so the electrical, setup and hold repairs can insert or
resize cells in any of them, and the setup repair at placement also swaps cells to a
faster flavour. No stage chooses RVT for a part of the design, so the RVT logic cells are
repair cells (route 7's worst paths show RVT hold, slew and setup buffers and a resized
NAND2). SLVT may be at most 35% of cells to limit leakage. The share is counted on the
routed netlist, and release 1.1 has 2.44%.

Cell count and CORR_TAPS
------------------------

The size target counts placed cells, about 50,000, and placement adds scan hold repair,
hold buffers on the SRAM inputs and the clock tree to the synthesized netlist. The
estimates by unit before the first synthesis were these.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Estimate (cells)
   * - Clocks and resets
     - 300
   * - Burst control
     - 2,000
   * - Register bridge
     - 3,000
   * - Pre-lock buffer channels
     - 2,000
   * - Search, correlator
     - 24,000 at 32 taps
   * - Search, detector
     - 2,000
   * - Rewind
     - 4,000
   * - Syndrome
     - 12,000
   * - Total
     - 49,300

``CORR_TAPS`` is the one sizing parameter, and it is set so that the placed count lands near
the target. The correlator grows about linearly with it, at about 750 cells a tap.

The rule is first applied after the first synthesis at 32 taps. We add the expected growth
at placement to the synthesized count, divide the difference from 50,000 by the placed cells
that one tap brings, and move ``CORR_TAPS`` by that many taps, within 24 to 48. The first
placement confirms the value. If the placed count is off by more than 5% (outside 47,500 to
52,500), ``CORR_TAPS`` is set once more from the growth measured there, and not again.

For example, suppose the first synthesis gave 49,200 cells at 32 taps. The SRAMs have about
1,000 switching inputs, and at about five hold buffers each they add some 5,000 cells (an
estimate, since the 50 ps hold comes from the typical-only model). With scan hold repair
and the tree the placed count would reach about 55,800, 13% more. A tap is then worth about
750 x 1.13, or 850 placed cells, and the 5,800 cells over the target call for about seven
taps fewer, so ``CORR_TAPS`` would become 25.

Measured size
~~~~~~~~~~~~~

The rule ran into its lower bound: ``CORR_TAPS`` is 24, the lowest value allowed, and the
design is larger than planned at that value. The planned size is therefore the measured
one, neither padded nor cut. The table gives it by unit at synthesis and by the stage that
added cells after it. ``flow/size_report.py`` makes these figures from the synthesized and
the final netlists; it counts a register and the logic of its inputs into the register's
unit (logic that reaches only ports is top level), and leaves out taps and fill, as the
placed-cell count does.

Route 6 (flow of commit b168447), from ``python3 flow/size_report.py`` on its netlists, which
the final stage writes to ``build/bsync/final/size.txt``:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit or stage
     - Route 6
     - Route 5
   * - Search (``u_search``: correlator and detector, 24 taps)
     - 18,207
     - 18,132
   * - Syndrome (``u_syndrome``)
     - 12,213
     - 12,214
   * - Window and pre-lock buffer channels (``u_buffer``)
     - 6,193
     - 6,166
   * - Burst control (``u_ctrl``)
     - 5,084
     - 5,034
   * - Burst control, status events (``u_status``)
     - 2,367
     - 2,364
   * - Rewind (``u_rewind``)
     - 1,362
     - 1,385
   * - Register bridge, registers and counters (``u_regs``)
     - 1,360
     - 1,309
   * - Burst control, descriptor FIFO (``u_desc_fifo``)
     - 797
     - 800
   * - Register bridge, AXI4-Lite slave (``u_axi_slave``)
     - 306
     - 304
   * - Clocks and resets (``u_clocks``)
     - 174
     - 219
   * - Top level (port logic)
     - 2,967
     - 3,017
   * - Synthesized total
     - 51,030
     - 50,944
   * - Hold repair
     - 4,126
     - 7,403
   * - Slew and load repair
     - 3,084
     - 2,806
   * - Clock tree
     - 749
     - 777
   * - Port buffers
     - 440
     - 440
   * - Setup repair
     - 242
     - 198
   * - Other (lockup latches)
     - 3
     - 0
   * - Final total (16 synthesized cells removed)
     - 59,658
     - 62,552

The measured size is 59,658 placed cells, 19% over the planned 50,000, at the lowest
``CORR_TAPS``. Hold repair is the largest addition. On route 5 most of it sat on shift paths, a cost of
the chain order rather than of the function; route 6 reorders each chain by clock leaf after
the tree, with a lockup latch where a chain crosses between branches whose skew exceeds
the hold margin, and the clock tree stage's hold buffers fell from 5,562 to 2,657. What is
left sits mostly on the SRAM inputs and on functional paths.
