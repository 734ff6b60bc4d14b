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
layout are named with their run in the status or in the section's opening. A cover that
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
       request seen low since its own reset ended. An access that the core has not answered
       when a core reset comes, or one unanswered within 64 ``aclk`` cycles, ends with
       SLVERR.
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
     - Met on release 1.1 with the second clock plan (DR-14 to DR-18): insertion 344.5 ps
       and skew 51.5 ps at the slow corner, and the clock report passes at every corner in
       both functional modes (run record of release 1.1)
   * - DR-7
     - At 995.328 MHz each phase is 502.35 ps. An OR2x2 at 5.8 fF (37.2 ps rise, 40.1 ps
       fall at SS) alone leaves a low phase of 499.4 ps, under the 500 ps limit.
     - Serious
     - Phases are measured at the mux output with the rate clocks at their true
       frequencies. The mux gates' loads keep fall minus rise within 2 ps at every corner.
     - Rate-switch simulation (``make check-rate-switch``) on the RTL and on the
       SDF-annotated final netlist, and the clock report's duty-cycle distortion
     - pass on route 6: with the two-stage combining gate (CH-2) the rate-switch bench
       passes on the RTL and with the slow SDF (every phase at least 501.3 ps), and the
       distortion from the rate-clock pin to the mux output is 1.0, 0.7 and 0.8 ps at the
       slow, typical and fast corners (``runs/route-6.rst``); on route 5 the low phase was
       486.7 ps
   * - DR-8
     - 49,200 synthesized cells at 32 taps grow by scan hold repair, about 5,000 SRAM input
       hold buffers and the clock tree to about 55,800 placed, against about 50,000.
     - Serious
     - ``CORR_TAPS`` is set from the synthesized count plus the expected growth, confirmed
       at the first placement, and set once more if the placed count is off by over 5%.
       Each bank is clocked no later than its channel registers.
     - Placed cell count at each placement, in the run table
     - miss: 54,192 cells at placement and 59,658 in the final database of route 6 (62,552
       on route 5), against about 50,000, with ``CORR_TAPS`` at its lowest allowed value of
       24; the plan now states the measured size by unit and stage (Cell count and
       CORR_TAPS)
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
     - Met on release 1.1: port registers within 21.9 ps of the mean over all ``core_clk``
       registers at every corner (DR-17), and insertion and skew pass (DR-6)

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
       or a core reset comes. It stays on while an earlier burst's rewind stream still
       reads.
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
     - No replay starts after a later window has opened, even one that has closed again.
       FALSE_START is followed by MISSED (cause 2) for the old tag, and any search of the
       later window goes on.
     - ``back_to_back``, a FALSE_START decided after the next window opened, then MISSED
       (cause 2) and the later burst's DETECT and LOCK. Also two lock checks in flight:
       the later window detects two cycles before the earlier burst's LOCK, its check
       keeps the replay that the earlier one lost, and its FALSE_START is replayed to a
       DETECT and LOCK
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
     - bench, unit test and reset check passed. Idle power is 14.36% of full load on
       release 1.1, against 15%
   * - CH-2
     - On route 5 with the slow SDF the 25G low phase is 486.7 ps against 500 ps (DR-7).
       The OR3x2 combining gate falls 15 ps slower than it rises, because only its falling
       edge passes the rise of its internal NOR3 through three PMOS in series.
     - Serious
     - The combining gate is two NOR3x1 in series, the second with its other inputs tied
       low, and the active side enters pin A of both, so each edge passes one slow
       three-PMOS rise. The output stage keeps the name ``u_combine.u_cell``. The clock
       tree stage makes both stages SLVT (CR-1).
     - Unit clock bench, rate-switch simulation on the RTL, four-state reset check, STA on
       route 5 with the cells swapped in, and the findings CR-1 to CR-9 below
     - passed on the RTL, and on release 1.1 the clock report (duty-cycle distortion at most
       1.3 ps) and the rate-switch check pass (CR-1)
   * - CH-3
     - Sign-off's rtl check finds 20 ``ldpc_data`` registers different from the RTL, because
       synthesis removes ``u_rewind.x_keep[0]``, a register loaded with 1 on every enabled
       cycle and never reset.
     - Serious
     - The first sample group of the last word is passed straight through, and keep flops
       remain for groups 1 to 4 only (``x_keep[4:1]``, names unchanged).
     - Equivalence of the rewind before and after the change from reset, the bench and the
       rtl check, see CR-10
     - passed

Review of the combining-gate and rewind changes
-----------------------------------------------

The two RTL changes of the closure work, the combining gate built of two NOR3 stages
(CH-2) and the rewind's first keep group written as a constant (CH-3), were checked
against the requirements, the architecture, the plan's Rate switch and Clock tree sections
and the interface specification, by reading the RTL, the constraints and the clock tree
stage, and by these runs on the change's commit: the unit clock bench (13 of 13 cases
passed), the rate-switch simulation on the RTL (passed at all 10 offsets, 3.25
``rx_clk12`` cycles at most, every phase 502.347 ps) with both bad inputs failing, and
the four-state reset check on the RTL (passed in all three cases, outputs known from
1,507 ps). The STA figures come from ``runs/mux-duty-structure.tcl`` on route 5's final
database and SPEF, one corner a session, with the load on the net between the two NOR3
set by its ``CAL_WIRE`` value, and for ``rx_clk12`` from the same script with
``rx_clk12`` and ``func_12g5`` in place of ``rx_clk25`` and ``func_25g``. They are fall
minus rise delay from the pin buffer's input to the mux output, in ps. The clock report
measures from the pin, which at the slow corner moves them by -0.34 ps (``rx_clk25``) and
-0.36 ps (``rx_clk12``). The figures are estimates on a layout built around the OR3x2.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - CR-1
     - The figures of 0.28, -0.09 and -0.16 ps were taken with no load on the net between
       the stages, and with the side gates' extracted nets no longer reaching the first
       NOR3 (six STA-1651 warnings). Each fF on that net adds about 2 ps at the slow
       corner: 0.28, 0.89, 1.33, 2.41 and 4.14 ps at 0, 0.3, 0.5, 1 and 2 fF (0.55 ps
       typical and -0.02 ps fast at 1 fF). The nets from the side gates to the combining
       gate came out of route 5's extraction at 0.04, 0.21 and 0.40 fF, so the 2 ps is
       held only while this net stays under about 0.8 fF at the slow corner.
     - Serious
     - The first NOR3 SLVT as well, as the architecture has every head cell: -0.76, -0.34,
       -0.03 and 0.75 ps at the slow corner for 0, 0.3, 0.5 and 1 fF, -0.55 typical and
       -0.65 fast at 0.3 fF, within 2 ps up to about 1.8 fF, and the rising edge 2.7 ps
       earlier. The clock tree stage makes both stages SLVT. The two stages should abut in
       the head row.
     - STA as above. The clock report (``make clock-report``) and the rate-switch check
       (``make check-rate-switch``) on release 1.1, with the net extracted
     - Met on release 1.1: both NOR3 are SLVT in its stage tables, the clock report's
       duty-cycle distortion is at most 1.3 ps, and the rate-switch check passes
   * - CR-2
     - The clock report holds the distortion within 2 ps in ``func_12g5`` too, and
       ``rx_clk12`` enters pin B of the first NOR3. At the slow corner it gives 1.51 ps
       with no load between the stages, 2.16 ps at 0.3 fF and 3.71 ps at 1 fF (1.15, 1.80
       and 3.35 ps from the pin). The change measured only ``rx_clk25``.
     - Minor
     - With the first NOR3 SLVT (CR-1) it is 0.31 ps at 0.3 fF. The 12.5G phases keep
       about 500 ps of margin, so only the report's item is at stake.
     - STA as above, slow corner, and typical 0.35 ps and fast -0.44 ps at 0 fF. The clock
       report on release 1.1, ``func_12g5`` at every corner
     - Met on release 1.1: the clock report's duty-cycle items pass in both functional
       modes at every corner, at most 1.3 ps
   * - CR-3
     - The stages are not equally loaded. The first drives one NOR3x1 input (1.31 fF at
       SS), the second the trunk driver (2.35 fF) and 0.13 fF of wire. The rise and fall
       cancel by the split of threshold voltages between the stages, tuned to these loads,
       not by the structure alone, and the rebuilt clock tree may give the output stage
       another load.
     - Minor
     - Measure again once the trunk is rebuilt. Not measured here for other trunk loads.
     - Clock report on release 1.1, whose output stage drives the spine's first BUFx24
       (stage table of release 1.1)
     - Met on release 1.1: at most 1.3 ps at every corner in both functional modes. Other
       loads were not measured
   * - CR-4
     - The rising edge reaches the mux output 21.5 ps later at the slow corner, 15.1 ps
       typical and 11.7 ps fast (reproduced: 79.21 ps from the pin against 57.8 ps with
       the OR3x2). On route 5's tree that takes the insertion from 423.5 to about 445 ps
       at the slow corner and from 338.1 to about 353 ps at the typical corner, a new miss
       of the 350 ps target there.
     - Serious
     - The rebuilt tree must absorb it within the head's budget. An SLVT first stage gives
       back 2.7 ps at the slow corner.
     - Clock report (``make clock-report``) and stage table on release 1.1
     - Met on release 1.1: the head, both NOR3 included, is 76.4 ps against the second
       plan's budget of 77 ps, and insertion is 344.5 ps at the slow corner and 273.4 ps
       at the typical one
   * - CR-5
     - The clock tree stage takes the mux's sides from the inputs of the cell that drives
       ``core_clk``. Those are now the first NOR3 and two tie cells, so the ``scan_clk``
       side gate no longer joins the head: it is neither placed beside the pins nor made
       SLVT, and its synchronizer flop gets no clock net of its own (it had
       ``clock_mux_sync_net_2`` on route 5). The tie cells join the head row instead. The
       flow's result changes, although its scripts do not.
     - Minor
     - The head takes the sides from the inputs of both NOR3.
     - Reading of the clock tree stage, which takes every cell from ``core_clk``'s source
       pin back to the pin buffers into the head and leaves tie cells out. Route 7's worst
       ``scan_shift`` hold path
     - Fixed in the flow. Route 7's path shows the ``scan_clk`` side gate in SLVT, which
       the clock tree stage gives every head gate. No run record shows its place or its
       synchronizer's clock net
   * - CR-6
     - Tie cells on the output NOR3's inputs B and C, on the clock path. Tied low, the two
       PMOS stay on and the two NMOS off, so the stage is an inverter with the slow rise
       that the structure needs. Synthesis gives every constant pin a tie cell of its own,
       and route 5 already has one on each side gate's SE pin (``_88164_`` and
       ``_88165_``), where sign-off's structure check found nothing and its electrical
       check no tie-net slew miss. Tying B and C to the stage's own input instead would
       triple the first stage's load, which CR-1 shows to be the sensitive one.
     - Minor
     - None needed
     - Sign-off's structure and electrical checks on release 1.1
     - passed
   * - CR-7
     - A switch in which one side's gated clock falls while the other's rises would pulse
       the first NOR3's output. The side gates keep their latches, so each enable,
       including the asynchronous clear of the ``rx_clk12`` side and ``scan_mode``, reaches
       the combining gate only while its clock is low, and break-before-make keeps at
       least half an ``rx_clk25`` period between one side's last fall and the other's first
       rise, against about 20 ps through each stage. The output stage has one switching
       input, so it has no hazard of its own.
     - Serious
     - None needed
     - Unit clock bench, rate-switch simulation on the RTL and its bad input without
       break-before-make
     - passed
   * - CR-8
     - ``scan_clk`` and reset. ``scan_clk`` enters pin C and passes both stages with the
       rate gates closed by ``scan_mode``. From an unknown state the stages only pass what
       the side gates give, and the reset path of the ``rx_clk12`` side is unchanged.
     - Serious
     - None needed
     - Unit clock bench (``scan`` and both ``reset`` cases), four-state reset check
     - passed
   * - CR-9
     - Names that the constraints, the flow and the checks use. The output stage keeps
       ``u_clocks.u_mux.u_combine.u_cell``, so ``core_clk`` on its ``Y`` pin, the rate-switch
       probe and the clock report's mux output (the driver of ``core_clk``) stay valid. The
       netlist walk of the SDF run passes through the first NOR3 to all three clock pins.
     - Serious
     - None needed
     - Reading of the constraints and scripts, rate-switch simulation on the RTL
     - passed
   * - CR-10
     - The rewind without ``x_keep[0]`` must give the same ``ldpc_data`` as before. The old
       flop was loaded with 1 whenever ``x_valid`` was set and never cleared, so whenever
       ``ldpc_valid`` could follow, group 0 was kept. Every last sample ends a group of
       five (17,280 samples a codeword), so group 0 is always kept, as the interface
       specification asks. No reset changed, and ``x_keep[4:1]`` keep their names.
     - Serious
     - None needed
     - Yosys SAT on the old and new rewind: 12 cycles from reset and a k-induction proved
       at length 4 on every output, and a copy that zeroes group 0 fails
       (``runs/rewind-keep-equiv.sh``)
     - passed

The change's own SDF estimate on the swapped route-5 database (25G low phase 502.496 ps at
the slow corner) and its STA figure (0.28 ps) differ in sign, which puts their uncertainty
at about 0.4 ps. The rewind change passes. The combining gate is sound in function and
meets the duty-cycle budget only with little load between its stages, which release 1.1
measured with the first stage SLVT (CR-1 to CR-4). The effect of other loads on the output
stage is not measured.

Review of the second clock plan
-------------------------------

Release 1.0 missed the insertion target at the slow corner (400.7 ps against 350 ps, DR-6),
so the clock distribution was planned again (plan, Clock tree and Port registers), with
the root gates placed where their registers are and a budget by stage in place of DR-6's.
The new plan was checked against the requirements and against the stage tables of routes
7 and 8, measured at the slow corner on extracted parasitics, for faults in its budgets in
every mode and corner. Every cover below was run on release 1.1 (run record of release
1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-14
     - The root gate's stage was budgeted at a single load. Route 7's root gates, ICGx4,
       took 33.1 to 38.8 ps driving one buffer about 60 um away (about 8 fF). Driving
       eight BUFx24 inputs (18.8 fF) and about 130 um of wire, some 32 fF, an ICGx4 takes
       54.2 ps in the cell with 85 ps of output slew (the kit's SLVT table at the slow
       corner), 62 to 70 ps with its net, and its slew slows every branch buffer behind
       it. A budget taken at a single load leaves all of that out.
     - Serious
     - The gate is an ICGx8DC SLVT or larger (32.0 ps in the cell and 44 ps of slew at
       32 fF), budgeted at 45 ps with its net, and every stage budget is derived from a
       stage measured on route 7 or route 8.
     - The stage table of the new tree at the tree stage, at the global route and on the
       extracted database, against the budget (run record of release 1.1)
     - Run, budget missed: the gate stage of the latest sink is 42.2 ps at the tree stage,
       61.8 ps at the global route and 57.5 ps extracted, against 45 ps, at the
       burst-control gate, which drives eight branch buffers over 113 by 73 um; the other
       gates' stages are within it
   * - DR-15
     - The trunk assumed faster spine stages than any measured. Three stages of 90 um
       within 110 ps need 36.7 ps each, while the BUFx24 stages measured with their wire
       and taps took 38.5 to 49.7 ps (route 7's hub, route 8's trunk driver), so three
       stages come to 116 to 149 ps.
     - Serious
     - Two spine stages of about 125 um on M6 and M7, budgeted at 105 ps from route 8's
       49.7 ps for 147 um. The west gates then lead the east ones by about 50 ps, not 80.
     - The same stage table (run record of release 1.1)
     - Run, budget missed: the spine with its tap buffer is 221.9 ps at the tree stage,
       142.0 ps at the global route and 129.2 ps extracted, against 105 ps; the tap, a
       stage the budget does not have, is about 30 ps of it
   * - DR-16
     - In ``scan_shift`` the ``mac_clk`` and ``ldpc_clk`` pins are outputs whose hold
       counts from the mean ``scan_clk`` arrival at the registers, so each pin must arrive
       at least the 8 ps of hold uncertainty after that mean. Route 8 took both from the
       ungated branch's first level and failed output hold in ``scan_shift`` by 8.5 ps. A
       two-level limit under every gate repeats that structure, and the first plan allowed
       delay only for skew and the port window.
     - Serious
     - Both forwarded clocks leave the tree at leaf-level buffers, and each pin arrives at
       least 18 ps after the mean clock arrival over all registers (8 ps of hold
       uncertainty and 10 ps of margin) at every corner, in ``scan_shift`` as in the
       functional modes. Delay is allowed ahead of these pins.
     - Sign-off output hold in ``scan_shift`` at the slow and fast corners (slack check),
       and the clock report's forwarded-clock margins for both pins (``make
       clock-report``), on the release 1.1 database
     - Met: sign-off's output hold passes in every mode, and the clock report passes both
       pins at every corner. The closest are ``ldpc_clk`` at 20.1 ps after the mean at the
       fast corner (20.5 ps in scan_shift) and ``mac_clk`` at 25.5 ps (26.0 ps). A first
       release 1.1 build, padded to 28 ps at the tree stage, left ``mac_clk`` 17.1 ps
       after the mean at the fast corner, and the padding is now 40 ps
   * - DR-17
     - The port-register guard used the wrong mean. The command's port budgets and
       port-register window count from the mean clock arrival over all of the clock's
       registers, while the project's script measured each port register against the
       mean over the port registers. Route 8 passed the script at 19.2 ps and failed the
       command's clocks check at 53.2 ps against 50 ps, and the new tree's early west
       branches move the all-register mean further from the ``ldpc`` registers.
     - Serious
     - Every ``phy``, ``mac`` and ``ldpc`` port register is held within 25 ps of the mean
       over all ``core_clk`` registers at every corner, the clock report measures it that
       way, and the rule for adding delay is keyed to it.
     - The clock report (``make clock-report``) and sign-off's clocks check, on the same
       release 1.1 database
     - Met: port registers within 21.9 ps of the all-register mean at every corner in
       both functional modes (clock report), and sign-off's clocks check passes
   * - DR-18
     - The plan's PHY input hold margin of 7 ps (40 ps less 25 ps less 8 ps at 25G) was
       taken against the mean over the port registers, not the all-register mean from
       which the input delay counts.
     - Minor
     - The margin is derived against the all-register mean (plan, Port registers): 7 ps
       at 25G and 47 ps at 12.5G before the register's own hold time at the fast corner.
     - Sign-off input hold at the fast corner in ``func_25g`` and ``func_12g5`` (slack
       check), on the release 1.1 database
     - Met: sign-off's hold check passes at the fast corner in both functional modes
       (worst +2.19 ps)
