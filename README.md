# Poinsettia-BSYNC

Poinsettia-BSYNC is the burst delimiter search and codeword lock block of a 50G-PON OLT
upstream receiver. It takes 25 soft samples a cycle from the PHY, finds each burst's
delimiter by correlation at all 25 alignments, realigns the burst onto codeword
boundaries for the LDPC decoder, and confirms lock by the syndrome weight of the first
codeword. A pre-lock buffer of eight SRAM banks lets it replay a burst after a false
start. The block is one flat level, `bsync`, on ASAP7 at 1,000 ps (SS, 0.63 V, 100 C),
with eleven SRAM macros and three modes (`func_25g`, `func_12g5`, `scan_shift`).

![bsync by unit, route 6](runs/units.png)

Route 6, cells by unit: search (correlator and detector) light green, syndrome brown,
window and pre-lock buffer channels green, burst control orange, status events teal,
descriptor FIFO purple, register bridge cyan, AXI4-Lite slave red, rewind magenta,
clocks and resets blue, clock tree and port logic grey. The eight banks stand along the
south edge and the three shift tables in the north-east corner, framed.

The specification is in `doc/`: the interface (ports, registers, status events and their
order), the plan (units, pipeline, memories, clocking, floorplan, power grid and the
derivations of their sizes), the integration notes for placing the block on a chip, and
the design review with the test or run that covers each case.

## Status

The design is **not signed off**, and release 1.0 is not made. Sign-off run 4 on route 6
(inside `make -j4 signoff`) gave SIGNOFF FAIL with 24 checks passed, ir failing only on its
stale pending row. Run 5 on the same database, with `--record`, renewed `runs/signoff.csv`
and gave SIGNOFF FAIL with 25 passed, record failing only on its stale pending row and
slack, clocks and electrical open; both stale rows are gone, so what fails is on the
pending list. The RTL took two changes after its freeze at f56da6a, each forced by a
sign-off report (`u_rewind.x_keep[0]` as a constant, and the two-stage combining gate of the
clock mux), both reviewed in the design review (CH-2, CH-3, CR-1 to CR-10). The figures
below come from route 6, the final database of a build that started empty (record
`runs/route-6.rst`, flow of commit b168447 with the ECO's second round taken by hand as
described there). Each run is listed in `runs/runs.csv`.

![Routed and filled bsync, route 6](runs/route-6.png)

Closed on route 6:
- Function: bench 18 of 18, mutants 30 of 30 (18 of 20 in control), coverage 98.99% of
  lines and 97.72% of branches, gate-level bench 24 of 24 on both netlists, RTL check
  (the x_keep fix), equivalence, crossings, structure with the scan lockup latches.
- Layout: LVS, parasitics, placement, power grid, macros, power; hold at every corner in
  all three modes.
- Clock mux duty cycle: distortion from the rate-clock pin to the mux output 1.0 ps at the
  slow corner against 2 ps (16.5 ps on route 5).
- Clock tree: skew 62.0 ps and port-register spread 17.2 ps at the slow corner, and
  insertion at the typical and fast corners, within their limits.
- Scan: chains reordered by clock leaf after the tree; the clock tree stage's hold buffers
  fell from 5,562 to 2,657, and the final count from 62,552 to 59,658 cells.
- Static IR drop: 1.87% on VDD (13.1 mV) against 2.5%, from 9.52% on route 5, with a denser M5, M8 and M9 grid derived from the shift tables' current density (`runs/ir-1.rst`).
- Own checks: four-state reset (outputs known from 2,511.7 ps), rate switch on the RTL and with the slow SDF (every phase at least 501.3 ps), scan shift through all 16 chains with the lockup latches, SLVT share 2.49%, idle power 13.47% of full load; the hand-off views load back in OpenROAD, OpenSTA and KLayout.

Open (rows in `signoff/pending`):
- Setup: func_25g -4.35 ps at 9 endpoints at the slow corner. The ECO's first round traded
  hold for these, and its second round stopped (RSZ-0074); both causes are fixed in the
  stage, which has not yet run end to end with the fixes.
- Electrical: 25 slew misses, worst 0.515 ns, on the inverted scan_mode net to the clock
  head and one scan_en net of a bank channel. The ECO's repair_design ran without
  parasitic estimates and saw none of them.
- Clock insertion at the slow corner: 400.6 ps against 350 ps, after two tree builds.
- Mutants 94 and 108 change no output at the ports, only how long a datapath clock gate
  stays open, and survive the top-level bench (the unit test catches both).
- Size: 59,658 placed cells against the planned 50,000 at the lowest `CORR_TAPS`; the
  plan now gives the measured size by unit and stage.
- Clock-pin slew: 110.7 ps against 60 ps at the typical corner on 24 pins of bank channel 4.

## Targets and measured results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Hand-off throughput | at least 25 samples a cycle | 25 | signoff-4 |
| Detect, hand-off, lock latency | at most 10, 6 and 720 cycles | 9, 5 and 705 | signoff-4 |
| Mutants caught | 85% all, 70% control | 30 of 30, 18 of 20 | signoff-4 |
| Coverage | 90% lines and branches | 98.99% lines, 97.72% branches | signoff-4 |
| Final cells | about 50,000 | 59,658 (plan corrected to the measured size) | signoff-4 |
| Outline | die at most 41,263 um2 | 285.12 x 144.72 um, 41,262.6 um2 | signoff-4 |
| Utilization | 52% at floorplan | 51.4% floorplan, 53.0% placed, 55.1% final | route 6, signoff-4 |
| Setup, slow corner | 0 ps | func_25g -4.35 ps, 9 endpoints (open); func_12g5 and scan_shift met | signoff-4 |
| Hold, every corner | 0 ps | met in all three modes | signoff-4 |
| Slew | at most 0.32 ns | 25 pins over, worst 0.515 ns (open) | signoff-4 |
| core_clk insertion | at most 350 ps | 400.6 ps slow (open), 325.4 ps typical, 288.2 ps fast | `make clock-report`, route 6 |
| core_clk skew | at most 80 ps | 62.0 ps slow, 53.7 ps typical, 51.1 ps fast | `make clock-report`, route 6 |
| Port-register spread | at most 25 ps | 17.2 ps slow, 16.2 ps typical, 15.9 ps fast | `make clock-report`, route 6 |
| Duty-cycle distortion at the mux | at most 2 ps | 1.0 ps slow, 0.7 ps typical, 0.8 ps fast | `make clock-report`, route 6 |
| Rate switch | at most 8 `rx_clk12` cycles, phases at least 500 ps | switches within 3.25 cycles; phases at least 501.3 ps with the slow SDF (486.7 ps on route 5) | `make check-rate-switch`, route 6 |
| Four-state reset | no control output unknown after reset | final netlist known from 2,511.7 ps | `make check-xreset`, route 6 |
| Scan chains | 16 chains shift correctly | 16 of 16, 3 lockup latches | `make check-scan-shift`, route 6 |
| SLVT share | at most 35% of cells | 2.49% | `make check-vt-share`, route 6 |
| Idle power | at most 15% of full load | 13.47% | `make check-idle-power`, route 6 |
| IR drop | at most 2.5% | 1.87% VDD (13.1 mV) | signoff-4 |
| DRC, LVS, routing | the command's rules | pass | signoff-4 |
| Record | main figures within 2% of `runs/signoff.csv` | renewed from route 6 | signoff-5 |
| Hand-off views | every view read back | pass | `make handoff`, route 6 |

signoff-4 is the `signoff run` inside `make -j4 signoff` on route 6, and signoff-5 the
`signoff run --record` after it on the same database (`runs/route-6.rst`).
The own checks ran on the same database and its SPEF. Figures through an SRAM rest on the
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
| `make cts`, `grt`, `route`, `eco`, `final` | Clock tree, global and detailed routing, the timing ECO on the routed database, fill, GDS and picture. |
| `make handoff` | Hand-off views in `build/bsync/handoff/`: GDS, abstract LEF, a Liberty model for each functional mode and corner, the netlist with and without physical cells, SPEF, the scan chain order and a standalone SDC for each mode, each read back as the chip would read it (OpenROAD, OpenSTA, KLayout); a view that does not load fails the target. |
| `make -j4 signoff` | The whole flow, the sign-off command, the clock report, the hand-off views and the project's own checks on the final database; one PASS or FAIL line a part. |
| `make check-layout` | Floorplan and scan targets on the placed design. |
| `make checks-rtl` and the `check-*` targets | The project's own checks (reset, rate switch, scan shift, SLVT share, idle power), on the RTL or on `ODB=` and `SPEF=`. |

The bench cases in `tests/cases/` are generated by `tests/cases/gen_cases.py` from the
reference model in `model/`.
