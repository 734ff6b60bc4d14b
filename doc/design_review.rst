Poinsettia-BSYNC design review
==============================

Before design work the plan was checked by working concrete cases through it: bursts at
their limits, rate switches, resets, the clock and power plans, and the timing and area
budgets. Every fault kept here was shown with a failing case. The fixes are now in the
interface specification and the plan, and the plan was checked a second time after them.
A fault is serious when ordinary traffic or a stated target fails, and minor when only a
corner case or a margin does. The covers are bench runs (named by their ``+test`` value),
the project's own scripts (named by their make target), the unit tests and flow runs. The
bench runs were made at ``CORR_TAPS`` = 24 in the sign-off command's design, bench,
mutants and coverage checks, and passed there means that every named run passed. The
RTL scripts and unit tests were made on the same commit. Scripts and flow runs on the
layout were made on route 5 and its sign-off run 3 (run record of route 5). A cover that
misses its target reads miss, with its figure, and the miss stands in the open items.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A 25G burst followed by a 12.5G burst. The switch holds ``core_clk`` for about 5 ns
       and the timebase counts only about 3 word times of it, so the next window opens 2 to
       3 word times late, and the error grows with every switch.
     - Serious
     - A counter on ``rx_clk25`` counts the word times while ``core_clk`` is held, and the
       timebase adds the count after the switch.
     - ``alternating``, five switches with no ``mac_tb_sync``. Four windows have a quiet word
       either side of their first word and a trap two words out, and the case generator
       checks that a timebase two word times off changes the outcome.
     - passed
   * - DR-2
     - At 12.5G a MAC on ``rx_clk25`` sees each one-cycle status event twice, and a
       descriptor presented while a switch holds ``core_clk`` is taken at the pins but never
       sampled.
     - Serious
     - Forwarded clocks ``mac_clk`` and ``ldpc_clk`` from the ``core_clk`` tree, with the
       north and east port delays counted from them.
     - Every bench run drives and samples the MAC and decoder sides on the forwarded
       clocks. Sign-off timing reads both as generated clocks of ``core_clk`` (slack
       check).
     - bench passed. The slack check on route 5 misses only at internal endpoints (1.4 ps
       setup, 8.0 ps hold), none of them a MAC or decoder port
   * - DR-3
     - With a toggle handshake, ``aresetn`` alone clears the request while the core side
       keeps the old level, and the core repeats the last write. ``core_rst_n`` alone makes
       the core repeat the last access.
     - Serious
     - Four-phase handshake, idle with both levels low, in which each side acts only on a
       request seen low since its own reset ended. An access in flight at a core reset, or
       one unanswered within 64 ``aclk`` cycles, ends with SLVERR.
     - ``axi_reset`` and ``core_reset``, each in mid-access and with an access in the first
       cycle after the reset
     - passed
   * - DR-4
     - At power-up with no window open the rewind gate is off, so ``ldpc_valid`` never gets
       the edge its synchronous reset needs. A control gate enabled by a register could be
       cleared by software and never set again.
     - Serious
     - Every root gate's enable includes the synchronized core reset. The timebase, the
       gate enables and the registers that wake a control unit sit on an ungated branch,
       and no control gate's enable depends on a register that software writes. The
       syndrome gate also opens for shift-table accesses.
     - Four-state reset simulation with no window open (``make check-xreset``, on the RTL
       in ``make checks-rtl``). ``registers``, loading and reading back the shift table
       while idle.
     - ``registers`` passed. The four-state reset check passed on the RTL and on the final
       netlist of route 5 in all three cases, every output known from 2,512 ps
   * - DR-5
     - A burst scheduled 4 word times after the previous one waits until that burst's
       stream has drained, about 16 cycles. After a false-start recovery in the first burst
       (lag 750 to 1,500 words) the second burst's preamble and delimiter are never written.
     - Serious
     - A window opens on schedule while the previous burst drains or waits for its lock
       decision. A replay search ends with MISSED when the next window opens, a stream
       still running when the next burst detects ends with TRUNCATED, and events of one
       cycle go out on consecutive cycles.
     - ``back_to_back``, 4-word gap, with and without a recovery in the first burst
     - passed
   * - DR-6
     - Pin buffer, side gate, combining gate, scan mux and root gate take 180 to 240 ps at
       SS, an M5 trunk of 320 um 140 to 155 ps and the leaves about 75 ps, 400 to 470 ps
       against the 350 ps insertion target.
     - Serious
     - ``scan_clk`` becomes the mux's third gated input. The head cells and trunk buffers
       are SLVT, and the trunk runs on M7 at double width and spacing. Stage budget of 130,
       105 and 70 ps.
     - Clock report (``make clock-report``): insertion and skew after the clock tree,
       every corner, both functional modes
     - miss: 423.5 ps insertion and 83.6 ps skew at the slow corner on route 5, against
       350 and 80 ps; the typical and fast corners pass
   * - DR-7
     - At 995.328 MHz each phase is 502.35 ps. An OR2x2 at 5.8 fF (37.2 ps rise, 40.1 ps
       fall at SS) alone leaves a low phase of 499.4 ps, under the 500 ps limit.
     - Serious
     - Phases are measured at the mux output with the rate clocks at their true
       frequencies. The mux gates' loads keep fall minus rise within 2 ps at every corner.
     - Rate-switch simulation (``make check-rate-switch``) on the RTL and on the
       SDF-annotated final netlist, and the clock report's duty-cycle distortion
     - miss: passed on the RTL. On route 5 with the slow SDF the 25G low phase is 486.7 ps
       against 500 ps, so the fast SDF was not run, and the distortion from the rate-clock
       pin to the mux output is 16.5 ps at the slow corner against 2 ps
   * - DR-8
     - 49,200 synthesized cells at 32 taps grow by scan hold repair, about 5,000 SRAM input
       hold buffers and the clock tree to about 55,800 placed, against about 50,000.
     - Serious
     - ``CORR_TAPS`` is set from the synthesized count plus the expected growth, confirmed
       at the first placement, and set once more if the placed count is off by over 5%.
       Each bank is clocked no later than its channel registers.
     - Placed cell count at each placement, in the run table
     - miss: 54,187 cells at the first placement, 54,082 at placement 4 and 62,552 in the
       final database of route 5, against about 50,000, with ``CORR_TAPS`` at its lowest
       allowed value of 24
   * - DR-9
     - A core reset in mid-burst at 12.5G stops the ``rx_clk12`` side and starts the
       ``rx_clk25`` side on separate synchronizers, which can leave a 250 ps phase.
     - Minor
     - The reset forces the select to ``rx_clk25`` and clears the ``rx_clk12`` enable at
       once. The ``rx_clk25`` side starts only after it has seen that enable low, as in
       the normal break-before-make handshake.
     - Rate-switch simulation with a core reset in mid-burst at 12.5G. ``core_reset``, a core
       reset in mid-burst at 12.5G.
     - ``core_reset`` passed. The rate-switch simulation passed on the RTL. On route 5 with
       the slow SDF its only errors are the low phases of DR-7
   * - DR-10
     - The synchronous reset clears the FIFO at the first edge after ``core_rst_n`` falls,
       while ``mac_desc_ready`` is still high, so a descriptor taken at the pins is lost.
     - Minor
     - ``mac_desc_ready`` is gated by the reset synchronizer's asynchronously asserted
       output, so it falls with the pin.
     - ``core_reset``, with a descriptor presented at the reset edge
     - passed
   * - DR-11
     - A delimiter ending at sample 24 makes a rewind that starts at the next sample read one
       word later, so one alignment in 25 meets the write in a bank on every word.
     - Minor
     - The rewind always reads the word that holds the delimiter's last sample first, so the
       live lag is 7 at every alignment.
     - ``alignments``, every alignment and a tie of alignments 0 and 3, with the
       bank-conflict assertion on
     - passed
   * - DR-12
     - At 12.5G, with the timebase at 1,000 and stepping by 2, a start of 1,001 opens at
       1,002 and loses the first word.
     - Minor
     - At 12.5G the window opens when the timebase plus one reaches the start.
     - ``odd_start12``, and the case generator checks that an opening without the lead of
       one changes the outcome
     - passed
   * - DR-13
     - ``phy`` and ``mac`` registers clocked at 0 ps and ``ldpc`` registers at 80 ps meet the
       80 ps skew target, yet the ``ldpc`` registers sit 51 ps from the mean against a
       50 ps port window.
     - Minor
     - The ``phy``, ``mac`` and ``ldpc`` port registers are held within 25 ps of their mean
       at every corner.
     - Clock report (``make clock-report``): port-register spread at every corner, and its
       insertion and skew
     - port-register spread passed at every corner on route 5 (23.3 ps at the slow corner
       against 25 ps); insertion and skew miss at the slow corner (DR-6)

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - SR-1
     - A read stream that runs across a gap between windows. With a write pointer that
       stops in the gap, the lag shrinks by the gap's length, and a gap of 7 words turns the
       live lag of 7 into 0, a bank conflict on every cycle.
     - Serious
     - The write pointer runs freely on the ungated ``core_clk`` and advances every cycle,
       whether or not a word is written.
     - ``back_to_back``, a replayed stream read on behind empty windows with gaps of 1 to 8
       words, with the bank-conflict assertion on
     - passed
   * - SR-2
     - A one-codeword burst whose false delimiter lies a few words before the true one. The
       write window closed 691 words after the false delimiter, before its FALSE_START came,
       so the last words of the true burst were never written and its replayed stream read
       old data.
     - Serious
     - The write stream runs until the burst's last sample by the current delimiter has been
       written and its lock decision made, or until the next window opens, a MISSED ends it
       or a core reset comes.
     - ``false_start``, a one-codeword burst whose true codeword ends after its FALSE_START
       is reported
     - passed
   * - SR-3
     - A false start in the burst just before a burst of the other rate. The rate switch
       waited for the recovered stream to drain, some 740 words behind the pins, and began
       after the next burst's start.
     - Serious
     - The switch starts 32 word times before the head descriptor's start. A stream still
       running then ends with TRUNCATED and a search with MISSED (cause 2). The MAC's gap of
       64 word times covers the normal drain.
     - ``alternating``, a false start before a change of rate whose replay search ends with
       MISSED (cause 2), and a recovered stream that the switch ends with TRUNCATED
     - passed
   * - SR-4
     - A FALSE_START decided after the next window has opened starts a replay on the
       correlator, which the next burst's live search is using.
     - Serious
     - No replay starts then. FALSE_START is followed by MISSED (cause 2) for the old tag,
       and the live search of the later window goes on.
     - ``back_to_back``, a FALSE_START decided after the next window opened, then MISSED
       (cause 2) and the later burst's DETECT and LOCK
     - passed
   * - SR-5
     - A true delimiter that overlaps the false one and ends a few samples after it. The
       replay started after the false delimiter's end, so the true delimiter's first
       samples were never replayed and it was missed.
     - Minor
     - The replay starts at least ``CORR_TAPS`` - 1 samples before the first new candidate
       and is moved only earlier. Candidates that end at or before the false delimiter's
       last sample are masked.
     - ``false_start``, a true delimiter ending 20 samples after the false one (4 samples of
       overlap) and found in the replay at its full peak, and two false delimiters back to
       back, where the second replay starts in the first one's word
     - passed
   * - SR-6
     - At the end of a switch the timebase read the switch-time count while it still ran on
       ``rx_clk25``, a multi-bit value with no safe crossing, so it could take a count
       caught in mid-change.
     - Serious
     - The count is held in the ``rx_clk25`` domain and a done flag crosses through a
       synchronizer. The timebase adds the held count plus the fixed time of the handshake.
     - ``alternating``, each window within one word time of its start, and the rate-switch
       simulation
     - ``alternating`` passed. The rate-switch simulation passed on the RTL (``make
       checks-rtl``). On route 5 with the slow SDF every switch ends within 3.2 ``rx_clk12``
       cycles, and its only errors are the low phases of DR-7

Changes after the reviews
-------------------------

Later changes to the architecture are checked the same way, by the case that made them
necessary and the runs that cover the change.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - CH-1
     - With burst control, the registers, the status queue and the descriptor FIFO on the
       ungated branch, 2,477 flops clock in idle and idle power is 29% of full load against
       the 15% target.
     - Serious
     - Five control gates (descriptor FIFO, burst control, status queue, register access,
       configuration and patterns), each enabled from its own unit's registers and the one
       always-clocked register that can wake it, never from a value that software writes.
       The timebase, the port registers and the switch timer stay ungated.
     - Every bench run, the burst-control unit test of the gate holds (``ctrl``), the
       four-state reset check and the idle-power check (``make check-idle-power``)
     - bench, unit test and reset check passed. Idle power is 13.87% of full load on the
       final database of route 5, against 15%
