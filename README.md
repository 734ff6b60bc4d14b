# Poinsettia-BSYNC

Poinsettia-BSYNC is the burst delimiter search and codeword lock block of a 50G-PON OLT
upstream receiver. It takes 25 soft samples a cycle from the PHY, finds each burst's
delimiter by correlation at all 25 alignments, realigns the burst onto codeword
boundaries for the LDPC decoder, and confirms lock by the syndrome weight of the first
codeword. A pre-lock buffer of eight SRAM banks lets it replay a burst after a false
start. The block is one flat level, `bsync`, on ASAP7 at 1,000 ps (SS, 0.63 V, 100 C),
with eleven SRAM macros and three modes (`func_25g`, `func_12g5`, `scan_shift`).

![Placed bsync, placement 4](runs/layout.png)

The specification is in `doc/`: the interface (ports, registers, status events and their
order), the plan (units, pipeline, memories, clocking, floorplan and the derivations of
its sizes), integration notes for the MAC and LDPC sides, and the design review table
with the test or run that covers each case.

## Status

The design is **not signed off**. The RTL is frozen at commit f56da6a (record in
`runs/rtl-freeze.rst`). The flow runs from an empty build folder to GDS, the sign-off
command and the project's own checks with `make -j4 signoff`. The figures below come from
route 5, the final database of a build that started empty (flow of commit 92ae1be,
records `runs/route-4.rst` and `runs/route-5.rst`). Each run is listed in
`runs/runs.csv`.

![Routed and filled bsync, route 5](runs/route-5.png)

Closed:
- Specification, reference model, full RTL at `CORR_TAPS` 24, and a self-checking bench
  of twelve runs written from the specification. In CI, `signoff run --only
  lock,design,bench,mutants,coverage` passes: 18 of 18 bench items, 29 of 30 mutants (18
  of 20 in control logic), 98.99% of lines and 97.72% of branches.
- Synthesis keeps the RTL's bus ports, a tie cell per constant pin and a flop named after
  each RTL register bit. The gate-level bench passes on the synthesized and the final
  netlist, and equivalence from one to the other passes.
- Layout: the sign-off routing check, DRC (default draw of windows), LVS, the power grid,
  the macros, placement, crossings and the constraints checks pass on route 5.
- Own checks on route 5: the four-state reset (outputs known from 2,512 ps), scan shift
  through all 16 chains, SLVT share 2.15% and idle power 13.87% of full load pass.
- Clock tree: the SRAM clock pins sit on the register tree, each behind its own clock
  gate, and the tree is held against later repair. At the typical and fast corners the
  insertion, skew and port-register spread meet their limits.

Open (rows in `signoff/pending`):
- Sign-off run 3 fails rtl, slack, electrical, clocks, ir and record. Setup misses by
  1.4 ps at one endpoint and hold by 8.0 ps at four. Static IR drop is 9.5% against
  2.5%, in the first run where the check ran, and has not been diagnosed.
- At the slow corner the clock report gives 423.5 ps of insertion and 83.6 ps of skew.
- The combining gate of the clock mux falls about 15 ps slower than it rises, so the
  25G low phase is 486.7 ps against 500 ps in the SDF-annotated rate-switch bench. No
  sizing reaches the 2 ps budget (`runs/mux-duty.rst`); the gate needs another
  structure, which is an RTL change.
- The final database has 62,552 cells against the planned 50,000.
- Mutants 2, 94 and 108 survive the top-level bench and are caught by the unit tests
  (`runs/rtl-freeze.rst`).

## Targets and measured results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Hand-off throughput | at least 25 samples a cycle | 25 | sign-off bench, signoff-3 |
| Detect, hand-off, lock latency | at most 10, 6 and 720 cycles | 9, 5 and 705 | signoff-3 |
| Mutants caught | 85% all, 70% control | 29 of 30, 18 of 20 | signoff-3 |
| Coverage | 90% lines and branches | 98.99% lines, 97.72% branches | signoff-3 |
| Final cells | about 50,000 | 62,552 (open) | signoff-3 |
| Utilization | 52% at floorplan | 53.1% placed, 55.7% final | place-4, signoff-3 |
| Setup, slow corner | 0 ps | func_25g -1.4 ps (open), func_12g5 and scan_shift met | signoff-3 |
| Hold, every corner | 0 ps | -8.0 ps at the fast corner, 4 endpoints (open) | signoff-3 |
| core_clk insertion | at most 350 ps | 423.5 ps slow (open), 338.1 ps typical, 294.6 ps fast | `make clock-report`, route 5 |
| core_clk skew | at most 80 ps | 83.6 ps slow (open), 66.9 ps typical, 59.4 ps fast | `make clock-report`, route 5 |
| Port-register spread | at most 25 ps | 23.3 ps slow, 19.4 ps typical, 17.3 ps fast | `make clock-report`, route 5 |
| Rate switch | at most 8 `rx_clk12` cycles, phases at least 500 ps | switches pass; 25G low phase 486.7 ps (open) | `make check-rate-switch`, route 5 |
| Four-state reset | no control output unknown after reset | final netlist known from 2,512 ps | `make check-xreset`, route 5 |
| Scan chains | 16 chains shift correctly | 16 of 16 | `make check-scan-shift`, route 5 |
| SLVT share | at most 35% of cells | 2.15% | `make check-vt-share`, route 5 |
| Idle power | at most 15% of full load | 13.87% | `make check-idle-power`, route 5 |
| IR drop | at most 2.5% | 9.52% VDD, 8.67% VSS (open) | signoff-3 |
| DRC, LVS, routing | the command's rules | pass | signoff-3 |

signoff-3 is the `signoff run` inside `make -j4 signoff` on route 5 (`runs/route-5.rst`).
The own checks ran on the same database and its SPEF.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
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
| `make handoff` | Hand-off views in `build/bsync/handoff/`: GDS, abstract LEF, a Liberty model a corner, netlist, SPEF and the constraints of each mode. |
| `make -j4 signoff` | The whole flow, the sign-off command, the clock report and the project's own checks on the final database; one PASS or FAIL line a part. |
| `make check-layout` | Floorplan and scan targets on the placed design. |
| `make checks-rtl` and the `check-*` targets | The project's own checks (reset, rate switch, scan shift, SLVT share, idle power), on the RTL or on `ODB=` and `SPEF=`. |

The bench cases in `tests/cases/` are generated by `tests/cases/gen_cases.py` from the
reference model in `model/`.
