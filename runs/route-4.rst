Route 4: a clean build from the new synthesis to a full sign-off run
====================================================================

The build started empty and ran `make cts`, `grt`, `route` and then `make -j4 signoff`
with the flow of commit 0185ed4 (finish stage of c0cbc07, see below). It carries the
fixes that sign-off run 1 called for:

- Synthesis keeps the RTL's bus ports, gives each constant pin its own tie cell, and
  names every flop after its RTL element and bit (the unpacked arrays are no longer
  widened by memory_share). The read ports keep their address-register copies, named
  `read_ptr[0]_copy_reg` and so on: a first try without them left placement at -150 ps.
- The ECO writes its database before extraction, which had dropped the router's
  107,386 patches. The GDS stream splits the paths that KLayout joined. The M5-to-M8 via
  stacks have eight rows of cuts. The shift tables stand two M4 pitches apart.
- The clock tree has one trunk buffer and a hub at the centre of its registers instead of
  the four-buffer chain that long-wire repair built. The SRAM clock pins hang on the
  register tree through leaf buffers of their own, and the tree is held against later
  repair. The rate-clock pins get buffers, and the trunk takes 160 nm on M7.
- Hold repair at global route sees func_12g5 at the fast corner, whose hold paths are
  those of func_25g, and scan_en is free in the repair sessions, so the shift paths
  behind the clock gates are repaired.

==================  ==========  ==========  ===========  ========  ========
Stage               Setup WNS   Hold WNS    Violations   Cells     Area um2
                    slow        fast
==================  ==========  ==========  ===========  ========  ========
placement           +12.8 ps    (ideal)                  54,082    9,431.5
clock tree          +6.8 ps     +10.0 ps                 60,981    10,152.5
global route        +10.1 ps    +8.9 ps     overflow 0   62,148    10,249.4
detailed route      +84.5 ps    -35.6 ps    0                      
hold ECO            +0.7 ps     -5.3 ps     0            62,820    10,298.4
==================  ==========  ==========  ===========  ========  ========

Placement is the placement stage's own report in every mode (ideal clocks); clock tree
and global route are the stage reports (placement and global-route parasitics); the
routed figures are extracted. The clock-tree stage added 5,509 hold buffers in its first
session, most of them on shift paths.

Sign-off run 2 (`signoff run` inside `make -j4 signoff`) passed 17 checks. Setup passed
at every corner and in every mode (func_25g +0.7 ps at SS). Hold missed at two endpoints
by 5.3 ps at FF. routing, drc, lvs and structure had nothing left but their stale pending
rows: the routing check found no marker at all, including the shift-table pins.

The run also found a fault of the new clock tree. The SRAM clock buffer was hung on the
nearest leaf of the SRAM's channel registers. For the banks that leaf lies behind the
same clock gate as the bank, but the shift tables' channel registers belong to the
register bridge, so the tables were clocked through the bridge's gate instead of the
syndrome unit's:

::

   fail macros: 3 of 1223 macro inputs differ from the synthesised netlist:
     u_syndrome.u_table.g_word[2].u_sram.u_macro/clk, ...
   gatesim final/test=workload25 fails from seed1, seed2, seed3, ones:
     ERROR at 4828659 ps: event 1: code 2 tag 10 info 0318, expected code 2 tag 10 info 0009

Every bench run failed on the final netlist and passed on the synthesized one. The
clock-tree stage now picks the leaf from the tree of the SRAM's own clock net (route 5).
The finish stage also failed once on 1,052 open supply pins: global_connect passes over
cells held with dont_touch, which the tree's buffers now are, so it lifts the hold around
that call.

Own checks on this database: four-state reset and SLVT share (2.13%) passed; the
rate-switch bench gave a 486.8 ps low phase at 25G (`runs/mux-duty.rst`); the clock
report gave 438.3 ps insertion, 118.3 ps skew and 35.2 ps port spread at the slow
corner; the idle-power run stopped on the workload's bench errors, from the same clock
fault.

Clock-tree trials on placement 4
--------------------------------

Two builder settings were tried on the same placement, each taken through global routing
without repair and measured by `make clock-report` on global-route parasitics.

===================================  ===========  ========  ========
Setting                              Insertion    Skew      Skew
                                     slow         slow      fast
===================================  ===========  ========  ========
route 4 tree (global-route repair)   487.8 ps     115.9 ps  102.6 ps
clusters of 20 within 25 um          506.8 ps     115.0 ps  116.5 ps
buffers every 40 um                  480.6 ps     90.6 ps   77.5 ps
===================================  ===========  ========  ========

The buffer distance of 40 um went into the flow for route 5. The largest single delays
on the late paths were the 140 um wire from the trunk buffer to the hub (83 ps) and
level-2 tree nets of the syndrome branch (113 ps).
