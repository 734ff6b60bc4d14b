Bench: two lock checks in flight
================================

The burst control keeps up to two lock checks in flight, each with a flag that says
whether its FALSE_START may start a replay. A later window opening clears both flags, and
a check pushed when its stream starts takes the flag set. When the head check reports,
the second check moves to the head with its tag, replay start and flag. The bench had
never held two checks whose flags differ when the head one reported, so a head that kept
its old flag on that move (``check_replay[0]`` not loaded from ``check_replay[1]`` in
``rtl/bsync_ctrl.sv``) passed every bench run.

The case
--------

Added to ``back_to_back`` (commit f5d5925), after the DETECT, LOCK and TRUNCATED cluster,
in ``tests/cases/gen_cases.py``:

- burst 0x72, one codeword, true delimiter in word 20, locks;
- window 0x73 opens after 0x72's codeword 0 and detects a false delimiter in its first
  searched word, two cycles before 0x72's LOCK. 0x72's stream has ended by then, so the
  second check starts while the first waits. 0x72's check lost its replay right when
  0x73's window opened; 0x73's check keeps it;
- 0x73's FALSE_START replays its window and finds the true delimiter 42 words after the
  false one: DETECT and LOCK.

Events: DETECT (72), DETECT (73), LOCK (72), FALSE_START (73), DETECT (73), LOCK (73). The
``SEARCH_LIMIT`` write that starts the run's second epoch moved from 300 to 1,000 word
times after the last burst, since 0x73's replayed stream keeps the core busy about 740
words behind the pins. The new bursts draw from the case's random generator, so the
noise of the preambles changes, and with it the weights of two earlier FALSE_STARTs
(0x520 to 0x526, 0x549 to 0x54b); every earlier event keeps its kind and order.

Runs
----

On 26 December 2026, on f5d5925:

- ``signoff run signoff/bsync.toml --only design,bench``: bench 18 of 18 runs pass.
- The same on a copy of the checkout with line 819 of ``rtl/bsync_ctrl.sv`` changed to
  ``check_replay[1] <= check_replay[1];``: bench 17 of 18, ``back_to_back`` fails with
  20 errors, the first::

      ERROR at 20352186 ps: event 49: code 4 tag 73 info 800e, expected code 1 tag 73 info 2a08 (mask ffff, count 0 to 0)

  that is MISSED (cause 2) for 0x73 in place of its replay's DETECT.
- ``signoff run signoff/bsync.toml --only lock,design,bench,mutants,coverage``: 5 passed;
  mutants 30 of 30 and 17 of 20 in control (survivors 93, 94 and 108, which the idle-power
  check catches in netlist form); coverage 98.98% of lines and 97.73% of branches.
- CI dry run: a fresh clone, ``env -i`` with an empty HOME, ``.ci/run``: 13 passed,
  0 failed, 12 min 31 s (beside the build below).

Rebuild
-------

The RTL and flow are release 1.2's. To run the new case on the final netlist (the
sign-off command's gate simulation), ``make -j4 signoff`` ran at f5d5925 in a fresh clone
with an empty build folder, from 08:25 UTC. Detailed routing ended about 11:10, the ECO
at 13:29. The clock trim made release 1.2's changes (one of the nine delay buffers off
``u_clocks.u_gate_in.u_cell_region_4``, whose latest sink read 364.8 ps, and
``clock_leaf_66`` moved from ``clock_branch_6`` to ``clock_branch_5``), and the ECO ended
as release 1.2's did: setup +12.4 ps (func_25g, slow), hold +5.0 ps (scan_shift, fast),
no electrical miss. The clock report passed 54 of 54 items with release 1.2's figures
(insertion 348.8 ps and PHY port registers 24.9 ps from the mean at the slow corner).
In the sign-off command's run, which the clone makes without the lock file, bench (18 of
18), gate simulation (24 of 24, the synthesis netlist and the final one), coverage,
mutants, equivalence, crossings, LVS, grid, power, electrical, parasitics, corners, slack
and macros had passed by 13:58, and RTL, DRC and IR drop by 14:07. It ended with::

    SIGNOFF PASS bsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with release 1.2's figures: setup +12.37 ps, hold +5.02 ps, 10,246 um2, 73.911 mW;
``record`` passed 20 of 20. The project's own checks on this database were still running
when this record was last written; they are not reported here.
