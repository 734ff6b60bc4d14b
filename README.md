# Poinsettia-BSYNC

Poinsettia-BSYNC is the burst delimiter search and codeword lock block of a 50G-PON OLT
upstream receiver. It takes 25 soft samples a cycle from the PHY, finds each burst's
delimiter by correlation at all 25 alignments, realigns the burst onto codeword
boundaries for the LDPC decoder, and confirms lock by the syndrome weight of the first
codeword. A pre-lock buffer of eight SRAM banks lets it replay a burst after a false
start. The block is one flat level, `bsync`, on ASAP7 at 1,000 ps (SS, 0.63 V, 100 C),
with eleven SRAM macros and three modes (`func_25g`, `func_12g5`, `scan_shift`).

![bsync by unit, release 1.1](runs/release-1.1-units.png)

Release 1.1, cells by unit: search (correlator and detector) light green, syndrome brown,
window and pre-lock buffer channels green, burst control orange, status events teal,
descriptor FIFO purple, register bridge cyan, AXI4-Lite slave red, rewind magenta,
clocks and resets blue, clock tree and port logic grey. The eight banks stand along the
south edge and the three shift tables in the north-east corner, framed.

The specification is in `doc/`: the interface (ports, registers, status events and their
order), the plan (units, pipeline, memories, clocking, floorplan, power grid and the
derivations of their sizes), the integration notes for placing the block on a chip, and
the design review with the test or run that covers each case.

## Status

**Release 1.1 is commit 22c6fee** (release 1.0 is commit 1c0b4f3, `runs/release-1.0.rst`).
One `make -j4 signoff` in a fresh clone with an empty build folder at 22c6fee gave
**SIGNOFF PASS** (28 passed), and every project check passed on its database; make ended
with status 0 after 2 h 29 min. `signoff run --record` on the same database (27 passed)
renewed `runs/signoff.csv`. core_clk insertion meets the specification: 344.5 ps at the
slow corner against 350 ps (release 1.0: 400.7 ps). `signoff/pending` is empty. The
record is `runs/release-1.1.rst`.

Changed on `main` since release 1.0 (so `main` no longer rebuilds release 1.0; check out
1c0b4f3 for that):
- Clock tree (`flow/cts.tcl`, `flow/grt.tcl`): the second plan as built (plan, Clock
  tree), with 16 root gates, a two-stage spine on M6 and M7 and two buffer levels under
  each gate. The forwarded clocks leave at leaf level and are padded to 40 ps after the
  register mean on the tree stage's slow-corner estimate. The trials and the tree-stage,
  global-route and extracted figures are in `runs/tree-2.rst` and `runs/release-1.1.rst`.
- Timing ECO (`flow/eco_timing.tcl`, `flow/eco_repair.tcl`, `flow/scenes.tcl`,
  `flow/backend.mk`): it reads the SEQ views with the clock gates' arcs as the sign-off
  command reads them and the extracted SPEF before the constraints, so that its worst
  setup and hold equal the command's within 0.05 ps in every mode and corner on release
  1.0's database (`runs/eco-timing.rst`). The electrical repair runs at the slow and the
  fast corner, one session each.
- Clock report (`flow/clock_report.tcl`): port registers are measured against the mean
  over all core_clk registers (25 ps), and each forwarded-clock pin's lead over that mean
  is printed and must be at least 18 ps, in both functional modes and scan_shift
  (`runs/clock-report-2.rst`).
- The idle-power check's mutant copies hold the root gates' region copies open with the
  gates themselves.
- The command's rtl check, which failed on route 8, was run twice on release 1.0's
  netlists and passed both times; nothing on the project's side makes the two reads differ
  (`runs/rtl-check.rst`).
- The integration notes give release 1.1's figures, with a clock section (insertion, skew,
  port reference and forwarded-clock margins at every corner).

A first release 1.1 candidate at 2b37ab5 gave SIGNOFF PASS too, but was built partly in a
reused folder and left `mac_clk` 17.1 ps after the register mean at the fast corner against
18 ps. Commit 22c6fee changed only that padding (`runs/release-1.1.rst`).

![Routed and filled bsync, release 1.1](runs/release-1.1.png)

Closed on release 1.1 (22c6fee, `runs/release-1.1.rst`):
- Sign-off: SIGNOFF PASS, 28 passed; setup +15.2 ps (func_25g, slow), hold +2.19 ps
  (fast), no electrical miss; 60,505 cells, 10,154.5 um2 (release 1.0: 59,661 and
  10,087.8 um2).
- Clock tree: insertion 344.5 ps slow, 273.4 ps typical, 237.5 ps fast; skew 51.5, 43.1
  and 43.7 ps; port registers within 21.9 ps of the mean over all core_clk registers;
  forwarded clocks at least 20.1 ps after that mean at every corner and mode;
  duty-cycle distortion at most 1.3 ps.
- Own checks: hand-off views, reset, rate switch, scan shift, SLVT share, idle power
  (mutants 94 and 108, with every region copy of their gate held open, caught at 34.17%
  and 37.64%); each fails on its bad input.

Open: nothing in `signoff/pending`.

Weaknesses seen and not followed up:
- `flow/finish.tcl`'s timing report loads the slow and fast corners in one session. On
  release 1.0 it read -42.7 ps of func_25g setup at the slow corner against the command's
  +9.8 ps. The stage reports of `flow/timing_report.tcl` still read the kit's SEQ views
  and the constraints before the parasitics, and `flow/cts_repair.tcl` loads two corners
  in one session. The ECO and the sign-off command are the figures to read.
- The tree stage pads for skew on the placement estimate, which takes wire slower than the
  global route and extraction do, so the padding target (75 ps there) is set from these
  two builds, not derived.
- At the tree stage the SRAM clock pins came 2 to 31 ps after their channel registers'
  mean, where release 1.0 clocked them about 20 ps before; hold repair takes up the
  difference.
- The stage budget is missed on the spine (129.2 ps with its tap against 105) and on the
  burst-control gate (57.5 against 45); the total fits under 350 ps because the head and
  the two lower levels came in under theirs.
- `ldpc_clk` is the forwarded clock closest to its limit, 20.1 ps after the register mean
  at the fast corner against 18 ps. Its lead is mostly wire, which the tree stage's
  placement estimate takes 25 ps slower than extraction, so the tree stage gave it no
  delay buffer.
- The release build's `finish.tcl` report read func_25g setup at -33.8 ps at the slow
  corner where the command reads +15.2 ps (the first item above).

Against the plan:
- Size: 60,505 placed cells on release 1.1 (59,661 on release 1.0)
  against the planned 50,000 at the lowest `CORR_TAPS`. The plan gives the measured size
  by unit and stage.

## Targets and measured results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | release 1.1 |
| Hand-off throughput | at least 25 samples a cycle | 25 | release 1.1 |
| Detect, hand-off, lock latency | at most 10, 6 and 720 cycles | 9, 5 and 705 | release 1.1 |
| Mutants caught | 85% all, 70% control | 30 of 30, 18 of 20 | release 1.1 |
| Coverage | 90% lines and branches | 98.99% lines, 97.72% branches | release 1.1 |
| Final cells | about 50,000 | 60,505 (plan corrected to the measured size) | release 1.1 |
| Outline | die at most 41,263 um2 | 285.12 x 144.72 um, 41,262.6 um2 | release 1.1 |
| Utilization | 52% at floorplan | 51.4% floorplan, 55.3% final (release 1.1); 53.0% placed (release 1.0) | release 1.1, release 1.0 |
| Setup, slow corner | 0 ps | func_25g +15.2 ps; func_12g5 +179.8 ps; scan_shift +278.4 ps | release 1.1 |
| Hold, every corner | 0 ps | +2.19 ps worst (fast, every mode) | release 1.1 |
| Slew | at most 0.32 ns | 0 pins over, worst 0.271 ns | release 1.1 |
| Clock-pin slew, typical | at most 60 ps | 39.3 ps | release 1.1 |
| core_clk insertion | at most 350 ps | 344.5 ps slow, 273.4 ps typical, 237.5 ps fast | `make clock-report`, release 1.1 |
| core_clk skew | at most 80 ps | 51.5 ps slow, 43.1 ps typical, 43.7 ps fast | `make clock-report`, release 1.1 |
| Port registers from the register mean | at most 25 ps | 21.9 ps slow (worst corner) | `make clock-report`, release 1.1 |
| Forwarded clocks after the register mean | at least 18 ps | `mac_clk` 25.5 ps, `ldpc_clk` 20.1 ps (fast corner, the closest) | `make clock-report`, release 1.1 |
| Duty-cycle distortion at the mux | at most 2 ps | at most 1.3 ps | `make clock-report`, release 1.1 |
| Rate switch | at most 8 `rx_clk12` cycles, phases at least 500 ps | within 3.21 cycles; phases at least 501.3 ps (slow SDF) and 501.5 ps (fast SDF) | `make check-rate-switch`, release 1.1 |
| Four-state reset | no control output unknown after reset | final netlist known from 2,511.7 ps | `make check-xreset`, release 1.1 |
| Scan chains | 16 chains shift correctly | 16 of 16 | `make check-scan-shift`, release 1.1 |
| SLVT share | at most 35% of cells | 2.44% | `make check-vt-share`, release 1.1 |
| Idle power | at most 15% of full load | 14.36%; mutants 94 and 108 in netlist form 34.17% and 37.64% (caught) | `make check-idle-power`, release 1.1 |
| Power, typical corner | (reported) | 73.52 mW, 54.32 mW of it in the SRAMs (estimate) | release 1.1 |
| IR drop | at most 2.5% | 1.87% VDD (13.1 mV), 1.28% VSS | release 1.1 |
| DRC, LVS, routing | the command's rules | pass | release 1.1 |
| Record | main figures within 2% of `runs/signoff.csv` | passed against the candidate's record, then renewed from release 1.1's database | `signoff run --record`, release 1.1 |
| Hand-off views | every view read back | pass | `make handoff`, release 1.1 |

release 1.1 is the `make -j4 signoff` at 22c6fee from an empty build folder in a fresh
clone (`runs/release-1.1.rst`); release 1.0 is the same at 1c0b4f3 (`runs/release-1.0.rst`).
The own checks ran on the final database and its SPEF. Figures through an SRAM rest on
the SRAMs' typical-only views and are estimates.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3 with NumPy and pytest. The
ASAP7 platform files are read from `/opt/orfs/flow/platforms/asap7` and none of them is
copied here.

## Use

`build/` holds every result and is not committed. Each stage reruns when the content of
its inputs changes.

| Command | What it does |
| --- | --- |
| `tests/ci.sh` | The test command: sign-off lock, design, bench, mutants and coverage, model and unit tests, the RTL checks, the flow through global placement, early sign-off and the layout targets. It ends with `N passed, N failed`. `.ci/run` installs what it needs and calls it. |
| `make synth`, `scan`, `floorplan`, `pdn`, `gpl`, `place` | Front of the flow, one checkpoint a stage under `build/bsync/`. |
| `make cts`, `grt`, `route`, `eco`, `final` | Clock tree, global and detailed routing, the timing ECO on the routed database (rounds of electrical, setup and hold repair, each routing again only the nets it changed, until every mode meets every limit at each corner), fill, GDS and pictures. |
| `make handoff` | Hand-off views in `build/bsync/handoff/`: GDS, abstract LEF, a Liberty model for each functional mode and corner, the netlist with and without physical cells, SPEF, the scan chain order and a standalone SDC for each mode, each read back as the chip would read it (OpenROAD, OpenSTA, KLayout); a view that does not load fails the target. |
| `make -j4 signoff` | The whole flow, the sign-off command, the clock report, the hand-off views and the project's own checks on the final database; one PASS or FAIL line a part. |
| `make check-layout` | Floorplan and scan targets on the placed design. |
| `make checks-rtl` and the `check-*` targets | The project's own checks (reset, rate switch, scan shift, SLVT share, idle power), on the RTL or on `ODB=` and `SPEF=`. Each also runs on a bad input and must fail there; the idle-power check also runs on the netlist form of mutants 94 and 108 and must fail on each. |

The bench cases in `tests/cases/` are generated by `tests/cases/gen_cases.py` from the
reference model in `model/`.
