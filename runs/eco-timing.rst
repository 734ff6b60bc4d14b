Timing ECO against the sign-off command
=======================================

On route 8 the sign-off command failed output hold in scan_shift at the forwarded-clock
pins mac_clk and ldpc_clk (-8.5 ps) and hold at the fast corner from ``phy_data[18]`` to a
bank channel register (-3.8 ps), and the timing ECO's own per-scene slack showed neither.
Route 8's database is gone, so the ECO's timing was compared here with the command's run
on release 1.0's final database (``runs/release-1.0.rst``), one mode and corner at a time.
The command passed there, so worst slacks are compared, not misses.

Cause
-----

Much of the timing matched. Each ECO session loads one corner, the command's SPEF of
every corner is one extraction equal to the flow's final SPEF (all lines but the date),
and the derates, uncertainties and case analysis come from the same SDC files. Two
things differed.

The command reads its own copies of the kit's SEQ views, in which the ICG cells'
``combinational_fall`` clock arcs lose their ``when : "(ENA) + (!ENA * SE)"`` condition.
With the kit's views, OpenSTA takes that arc as closed once scan_en is held at 1. In
scan_shift no rising edge of scan_clk then passed the clock mux's scan gate, so the ECO
timed none of the core registers, and the path from ``phy_data[18]`` to the bank channel
registers was not timed at all. The port-budget helper's mean scan_clk arrival counted
only the aclk-side registers, which take scan_clk through plain logic. That put the
reference register of the scan_shift port budgets (``req_wdata[0]_reg`` at the fast corner) about 89 ps
early, and the only path that the ECO found to each forwarded-clock pin started on
scan_clk's falling edge. At the fast corner (before, then after the fix):

::

    before  mac_clk (output)            199.94 2816.75 2616.81 (MET)
            ldpc_clk (output)           199.94 2819.80 2619.86 (MET)
            u_buffer.g_bank[0].u_bank.wr_data[18]_reg/D: No paths found.
    after   mac_clk (output)            289.23  302.03   12.80 (MET)
            ldpc_clk (output)           289.23  304.19   14.96 (MET)
            u_buffer.g_bank[0].u_bank.wr_data[18]_reg/D  341.06  354.45   13.39 (MET)

The command gives 12.801, 14.959 and 13.386 ps for the same three endpoints.

The helper's ``at_mean_arrival`` picks its reference register from the arrivals when the
constraints are read. The command reads its SPEF before the SDC, and the ECO read the
SDC on unannotated nets and the SPEF after it. The ECO therefore picked other core_clk
registers than the command (``cfg_search_limit[1]_reg`` at the typical corner against
``ldpc_data[75]_reg``, ``cfg_patterns[0]_reg`` at the fast corner against
``u_syndrome.u_rows.row[5][215]_reg``). func_25g's worst setup, at ``scan_out[2]``,
counts from that register and was 11.8 ps off at the typical corner and 11.0 ps off at
the fast one. With the ICG views alone, scan_shift was still up to 1.2 ps off.

Fix
---

- ``flow/backend.mk`` makes copies of the nine SEQ views in ``build/bsync/eco/liberty``
  with the command's edit, and the ECO's sessions read them through ``SLOW_LIB_FILES``,
  ``FAST_LIB_FILES`` and ``TYP_LIB_FILES``. All nine copies are byte for byte the
  command's (``cmp``). The rule fails if the edit changes nothing.
- ``flow/scenes.tcl`` reads the SPEF that a stage names in ``scene_spef`` after the
  Liberty and before the first mode, and binds it to every scene (``read_spef -name``,
  ``define_scene -spef``). ``flow/eco_timing.tcl`` and ``flow/eco_repair.tcl`` set it, so
  the repair sessions see the same figures as the timing that judges each round. The
  repair's plain ``read_spef`` after its own extraction still replaces the parasitics of
  every scene. A test confirmed this: a one-net SPEF read that way took the worst hold of
  scan_shift at the fast corner from 1.27 to -18.73 ps.

The ECO still times the three modes of a corner in one session. With both fixes its
figures equal the command's one-mode sessions, so that stays. No ECO session loads two
corners. A re-reading of the constraints after the SPEF, the way the hand-off's SDC view
does it, crashed OpenROAD with three modes loaded.

Results
-------

Worst slack (ps) on release 1.0's final database. "Before" is ``flow/eco_timing.tcl`` at
e4a53a7 and "after" at 027440d, each run once for each corner on that database and its
SPEF, with the Liberty lists of the ECO's make recipe. "Sign-off" is the command's run on
the same database at release 1.0 (``worst`` lines of its ``timing/MODE/CORNER/sta.tsv``).

==========  =======  =====  ======  =====  ========
Mode        Corner   Check  Before  After  Sign-off
==========  =======  =====  ======  =====  ========
func_25g    slow     setup     9.8    9.8       9.8
func_25g    slow     hold     28.5   28.5      28.5
func_25g    typical  setup   175.5  163.7     163.7
func_25g    typical  hold     17.9   17.9      17.9
func_25g    fast     setup   209.7  220.7     220.7
func_25g    fast     hold      6.8    6.8       6.8
func_12g5   slow     setup   175.8  175.8     175.8
func_12g5   slow     hold     28.5   28.5      28.5
func_12g5   typical  setup   427.6  427.6     427.6
func_12g5   typical  hold     17.9   17.9      17.9
func_12g5   fast     setup   568.9  568.9     568.9
func_12g5   fast     hold      6.8    6.8       6.8
scan_shift  slow     setup   212.7  280.1     280.1
scan_shift  slow     hold     33.1   21.1      21.1
scan_shift  typical  setup   218.1  295.4     295.4
scan_shift  typical  hold     19.0   16.2      16.2
scan_shift  fast     setup   196.1  305.6     305.6
scan_shift  fast     hold     10.3    1.3       1.3
==========  =======  =====  ======  =====  ========

After the fix, every figure is within 0.05 ps of the command's, which is the rounding of
the ECO's one decimal. The electrical lines (slew, capacitance, fanout and clock-pin slew)
were clean before and after.

The fixed ECO on release 1.0's routed database
----------------------------------------------

The stage was then run at 027440d from release 1.0's routed database, by ``flow/eco.tcl``
with the recipe's settings but ``ROUTE_THREADS`` at 4. It converged in one round (2,982
s). The electrical session repaired what release 1.0's did (7 cells, 11 nets routed
again, 0 DRC), and neither setup nor hold then failed in any scene, so nothing else was
repaired. After the same electrical repair, release 1.0's ECO had seen -6.5 ps of hold
in scan_shift at the fast corner and added 156 cells for it, and then repaired setup in
a second round. ``flow/finish.tcl`` made the final database from it, and
``signoff run signoff/bsync.toml --only timing`` on that passed all eight checks of the
group (parasitics, electrical, slack with 60 of 60 items, corners, constrained, clocks,
exceptions and sdc) and ended with SIGNOFF PARTIAL, as ``--only`` does.

==========  =======  =====  ===========  ========
Mode        Corner   Check  ECO (ps)     Sign-off
==========  =======  =====  ===========  ========
func_25g    slow     setup          0.1     0.089
func_25g    slow     hold          28.2    28.249
func_25g    typical  setup        164.0   164.038
func_25g    typical  hold          14.7    14.738
func_25g    fast     setup        221.1   221.110
func_25g    fast     hold           3.5     3.468
func_12g5   slow     setup        175.8   175.836
func_12g5   slow     hold          28.2    28.249
func_12g5   typical  setup        427.6   427.565
func_12g5   typical  hold          14.7    14.738
func_12g5   fast     setup        568.9   568.936
func_12g5   fast     hold           3.5     3.468
scan_shift  slow     setup        280.2   280.183
scan_shift  slow     hold          21.2    21.179
scan_shift  typical  setup        295.4   295.414
scan_shift  typical  hold          14.7    14.738
scan_shift  fast     setup        305.6   305.552
scan_shift  fast     hold           1.3     1.272
==========  =======  =====  ===========  ========

The ECO figures are ``flow/eco_timing.tcl`` at 027440d on that final database, and they
equal the ECO's own last round. The database has no margin left in func_25g's setup at
the slow corner (0.1 ps), because the stage repairs a check only where it fails and
applies ``ECO_SETUP_MARGIN_PS`` only then.

Hand-off views
--------------

``make handoff`` already writes each timing model in a session of its own, one functional
mode and one corner each, and ``flow/handoff.tcl`` loads that scene alone. Release 1.0's
views show it, with mac_clk at 270.6 ps at the fast corner and 393.5 ps at the slow one
in func_25g. ``flow/handoff.tcl`` is unchanged. Reading the SPEF ahead of the
constraints there too gave the same func_25g fast model, with the same timing groups
(one pin lists two of them in the other order). The model writer does not use the port
budgets.

Not checked
-----------

On release 1.0's final database the sign-off command was not run again, and its figures
are those of the release 1.0 run. The second database was judged by the timing group of
the command alone, and its DRC, LVS and the project's own checks were not run. The fix
was not tried on route 8's database, which no longer exists.

``flow/finish.tcl`` still reports slack with the slow and fast corners loaded in one
session (``REPAIR_SCENES``). It gave func_25g -42.7 ps of setup at the slow corner on
release 1.0 and -46.4 ps on the second database, where the command and the ECO read +9.8
and +0.1 ps. Its paths were not looked into. The stage reports of ``flow/timing_report.tcl``
still read the kit's SEQ views and the constraints before the parasitics. Neither is
changed here.
