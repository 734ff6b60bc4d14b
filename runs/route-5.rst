Route 5: the clock tree again on placement 4, to sign-off
=========================================================

Route 4 showed that the clock-tree stage had hung the shift tables' clock pins on the
register bridge's branch. The stage was fixed and the build went on from placement 4
with `make -j4 signoff` (flow of commit 92ae1be):

- Each SRAM's leaf buffer is driven from the tree that its own clock net grew into.
- scan_clk gets a pin buffer like the rate clocks, and the synchronizer trace stops at
  the pin buffers. The unbuffered scan_clk pin net had given 0.5 ns slews at the slow
  corner.
- The tree builder places buffers every 40 um (the trial in `runs/route-4.rst`).
- Repair at global route keeps a 20% slew margin, since extraction gave 97 slew misses
  at the slow corner on route 4.

==================  ==========  ==========  ===========  ========  ========
Stage               Setup WNS   Hold WNS    Violations   Cells     Area um2
                    slow        fast
==================  ==========  ==========  ===========  ========  ========
clock tree          +12.7 ps    +10.0 ps                 61,054    10,157.2
global route        +9.8 ps     +4.4 ps     overflow 0   61,984    10,265.4
detailed route      +85.3 ps    -17.0 ps    0            61,984    10,265.4
hold ECO            -1.4 ps     -8.0 ps     0            62,552    10,306.8
==================  ==========  ==========  ===========  ========  ========

The first two rows are the stage reports (placement and global-route parasitics), the
routed rows are extracted; the last row is sign-off's.

Sign-off run 3 (`signoff run` inside `make -j4 signoff`) gave SIGNOFF FAIL with 18 checks
passed. gatesim, power, structure, routing and drc failed only on their stale pending
rows, which are gone now: the gate-level bench passes on both netlists, the routing
check and the DRC deck find nothing beyond a stock block's classes, and LVS passes.
equiv passes. What is left:

::

   rtl         20 of 11728 registers' next states differ from the RTL: ldpc_data[0], ...
   slack       setup/func_25g/SS -0.001398 ns, 1 of 24096 endpoints
               hold/func_25g/FF -0.008037 ns, 4 of 24005 endpoints
   electrical  slew/func_25g/SS 9 pins over; worst _64114_/B 0.4005 ns (at most 0.32)
   clocks      slew/func_25g/TT 72.654 ps (at most 60), u_clocks.u_word_reset.stage[0]_reg/CLK
   ir          drop/VDD 9.5163 % (at most 2.5), 66.6 mV at u_syndrome.u_table.g_word[2]
   record      the figures of route 3 in runs/signoff.csv

The IR-drop check ran for the first time, since the power check now has a netlist with
the RTL's ports, and its 9.5% has not been looked into.

The project's own checks on the same database: four-state reset, scan shift (16 chains),
SLVT share (2.15%) and idle power (13.87% of full load) pass. The clock report passes at
the typical and fast corners but gives 423.5 ps of insertion and 83.6 ps of skew at the
slow corner, and 16.5 ps of duty-cycle distortion. The rate-switch bench gives a 486.7 ps
low phase at 25G.

=========================  ===========  ===========
Clock report, slow corner  route 4      route 5
=========================  ===========  ===========
insertion                  438.3 ps     423.5 ps
skew                       118.3 ps     83.6 ps
port-register spread       35.2 ps      23.3 ps
=========================  ===========  ===========
