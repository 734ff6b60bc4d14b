# Poinsettia-BSYNC

Poinsettia-BSYNC is the burst delimiter search and codeword lock block of a 50G-PON OLT
upstream receiver. It takes 25 soft samples a cycle from the PHY, finds each burst's
delimiter by correlation at all 25 alignments, realigns the burst onto codeword
boundaries for the LDPC decoder, and confirms lock by the syndrome weight of the first
codeword. A pre-lock buffer of eight SRAM banks lets it replay a burst after a false
start. The block is one flat level, `bsync`, on ASAP7 at 1,000 ps (SS, 0.63 V, 100 C),
with eleven SRAM macros and three modes (`func_25g`, `func_12g5`, `scan_shift`).

![bsync by unit, release 1.0](runs/units.png)

Release 1.0 (route 7), cells by unit: search (correlator and detector) light green, syndrome brown,
window and pre-lock buffer channels green, burst control orange, status events teal,
descriptor FIFO purple, register bridge cyan, AXI4-Lite slave red, rewind magenta,
clocks and resets blue, clock tree and port logic grey. The eight banks stand along the
south edge and the three shift tables in the north-east corner, framed.

The specification is in `doc/`: the interface (ports, registers, status events and their
order), the plan (units, pipeline, memories, clocking, floorplan, power grid and the
derivations of their sizes), the integration notes for placing the block on a chip, and
the design review with the test or run that covers each case.

## Status

**Release 1.1 is commit 2b37ab5** (release 1.0 is commit 1c0b4f3, `runs/release-1.0.rst`).
Its database gives **SIGNOFF PASS** (27 passed, `signoff run --record`), and core_clk
insertion now meets the specification: 343.1 ps at the slow corner against 350 ps
(release 1.0: 400.7 ps), skew 49.9 ps. One project check fails: the clock report's
forwarded-clock margin, with `mac_clk` 17.1 ps after the register mean at the fast corner
against at least 18 ps (`signoff/pending`). Every other own check passes on the same
database. The record is `runs/release-1.1.rst`.

How release 1.1 was built: one `make -j4 signoff` from an empty build folder at 1be70fa
built every stage to detailed routing, and its timing ECO could not converge, because
eight `scan_en` pins were over the slew limit at the fast corner, which the ECO's
electrical repair did not see (first it ran at the slow corner only, then it loaded both
corners in one session). Commit 2b37ab5 repairs one corner a session and changes no input
of an earlier stage. `make -j4 signoff` at 2b37ab5 in the same folder then ran the ECO (one
round), finishing, the sign-off command, the clock report, the hand-off views and the own
checks. **One `make signoff` from an empty folder at 2b37ab5 itself has not been run.**

Changed on `main` since release 1.0 (so `main` no longer rebuilds release 1.0; check out
1c0b4f3 for that):
- Clock tree (`flow/cts.tcl`, `flow/grt.tcl`): the second plan as built (plan, Clock
  tree). core_clk insertion at the slow corner 343.1 ps (release 1.0: 400.7 ps).
  The trials and the tree-stage, global-route and extracted figures of both builds are in
  `runs/tree-2.rst`.
- Timing ECO (`flow/eco_timing.tcl`, `flow/eco_repair.tcl`, `flow/scenes.tcl`,
  `flow/backend.mk`): it reads the SEQ views with the clock gates' arcs as the sign-off
  command reads them and the extracted SPEF before the constraints, so that its worst
  setup and hold equal the command's within 0.05 ps in every mode and corner on release
  1.0's database (`runs/eco-timing.rst`). Route 8's two hold misses, which the old ECO did
  not see, are timed now. The electrical repair runs at the slow and the fast corner, one
  session each.
- Clock report (`flow/clock_report.tcl`): port registers are measured against the mean
  over all core_clk registers (25 ps), and each forwarded-clock pin's lead over that mean
  is printed and must be at least 18 ps, in both functional modes and scan_shift
  (`runs/clock-report-2.rst`).
- The idle-power check's mutant copies hold the root gates' region copies open with the
  gates themselves.
- The command's rtl check, which failed on route 8, was run twice on release 1.0's
  netlists and passed both times; nothing on the project's side makes the two reads differ
  (`runs/rtl-check.rst`). Route 8 had deleted the RTL's two forwarded-clock cells, and
  release 1.1's tree keeps them as the forwarded clocks' leaf buffers.

![Routed and filled bsync, release 1.1](runs/release-1.1.png)

Closed on release 1.1 (2b37ab5, `runs/release-1.1.rst`):
- Sign-off: SIGNOFF PASS, 27 passed; setup +12.3 ps (func_25g, slow), hold +1.99 ps
  (fast), no electrical miss; 60,493 cells, 10,153.6 um2 (release 1.0: 59,661 and
  10,087.8 um2); power 73.52 mW at the typical corner; IR drop 1.87% on VDD.
- Clock tree: insertion 343.1 ps slow, 271.9 ps typical, 236.0 ps fast; skew 49.9, 41.1
  and 41.6 ps; port registers within 20.8 ps of the mean over all core_clk registers;
  duty-cycle distortion at most 1.3 ps.
- Own checks: hand-off views, reset (known from 2,511.7 ps), rate switch, scan shift,
  SLVT share 2.44%, idle power 14.36% of full load (mutants 94 and 108, with every region
  copy of their gate held open, caught at 34.17% and 37.64%); each fails on its bad input.
  `make` ended with status 2 because the clock report and the command's record check
  (against release 1.0's record) failed.

Open:
- Forwarded-clock margin: `mac_clk` 17.1 ps after the register mean at the fast corner
  (17.6 ps in scan_shift) against at least 18 ps; the sign-off command's output hold
  passes there. The tree stage pads the forwarded clocks to 28 ps on the slow-corner
  estimate, which shrinks at the fast corner.
- One `make signoff` from an empty folder at 2b37ab5.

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
- The stage budget is missed on the spine (129.1 ps with its tap against 105) and on the
  burst-control gate (56.5 against 45); the total fits under 350 ps because the head and
  the two lower levels came in under theirs.
- The integration notes and the targets table below still give release 1.0's figures.

Against the plan:
- Size: 60,493 placed cells on release 1.1 (59,661 on release 1.0)
  against the planned 50,000 at the lowest `CORR_TAPS`. The plan gives the measured size
  by unit and stage.

## Targets and measured results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | release 1.0 |
| Hand-off throughput | at least 25 samples a cycle | 25 | release 1.0 |
| Detect, hand-off, lock latency | at most 10, 6 and 720 cycles | 9, 5 and 705 | release 1.0 |
| Mutants caught | 85% all, 70% control | 30 of 30, 18 of 20 | release 1.0 |
| Coverage | 90% lines and branches | 98.99% lines, 97.72% branches | release 1.0 |
| Final cells | about 50,000 | 59,661 (plan corrected to the measured size) | release 1.0 |
| Outline | die at most 41,263 um2 | 285.12 x 144.72 um, 41,262.6 um2 | release 1.0 |
| Utilization | 52% at floorplan | 51.4% floorplan, 53.0% placed (route 6; route 7 the same), 55.1% final | release 1.0 |
| Setup, slow corner | 0 ps | func_25g +9.78 ps; func_12g5 +175.8 ps; scan_shift +280.1 ps | release 1.0 |
| Hold, every corner | 0 ps | +1.27 ps worst (scan_shift, fast) | release 1.0 |
| Slew | at most 0.32 ns | 0 pins over, worst 0.260 ns | release 1.0 |
| Clock-pin slew, typical | at most 60 ps | 50.9 ps | release 1.0 |
| core_clk insertion | at most 350 ps | 400.7 ps slow (missed after three builds), 318.4 ps typical, 277.9 ps fast | `make clock-report`, release 1.0 |
| core_clk skew | at most 80 ps | 61.8 ps slow, 46.6 ps typical, 40.6 ps fast | `make clock-report`, release 1.0 |
| Port-register spread | at most 25 ps | 17.1 ps slow, 16.1 ps typical, 15.8 ps fast | `make clock-report`, release 1.0 |
| Duty-cycle distortion at the mux | at most 2 ps | 1.1 ps slow, 0.7 ps typical, 0.8 ps fast | `make clock-report`, release 1.0 |
| Rate switch | at most 8 `rx_clk12` cycles, phases at least 500 ps | within 3.19 cycles; phases at least 501.3 ps (slow SDF) and 501.5 ps (fast SDF) | `make check-rate-switch`, release 1.0 |
| Four-state reset | no control output unknown after reset | final netlist known from 2,511.7 ps | `make check-xreset`, release 1.0 |
| Scan chains | 16 chains shift correctly | 16 of 16, 3 lockup latches | `make check-scan-shift`, release 1.0 |
| SLVT share | at most 35% of cells | 2.49% | `make check-vt-share`, release 1.0 |
| Idle power | at most 15% of full load | 13.41%; mutants 94 and 108 in netlist form 33.77% and 37.65% (caught) | `make check-idle-power`, release 1.0 |
| Power, typical corner | (reported) | 73.41 mW, 54.33 mW of it in the SRAMs (estimate) | release 1.0 |
| IR drop | at most 2.5% | 1.87% VDD (13.1 mV), 1.28% VSS | release 1.0 |
| DRC, LVS, routing | the command's rules | pass | release 1.0 |
| Record | main figures within 2% of `runs/signoff.csv` | renewed from release 1.0's database at 1c0b4f3 | `signoff run --record`, release 1.0 |
| Hand-off views | every view read back | pass | `make handoff`, release 1.0 |

release 1.0 is the `make -j4 signoff` at 1c0b4f3 from an empty build folder, whose
database is route 7's (`runs/release-1.0.rst`). The own checks ran on the same database
and its SPEF. Figures through an SRAM rest on the
SRAMs' typical-only views and are estimates.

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
