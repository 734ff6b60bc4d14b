# Poinsettia-BSYNC

Poinsettia-BSYNC is the burst delimiter search and codeword lock block of a 50G-PON OLT
upstream receiver. It takes 25 soft samples a cycle from the PHY, finds each burst's
delimiter by correlation at all 25 alignments, realigns the burst onto codeword
boundaries for the LDPC decoder, and confirms lock by the syndrome weight of the first
codeword. A pre-lock buffer of eight SRAM banks lets it replay a burst after a false
start. The block is one flat level, `bsync`, on ASAP7 at 1,000 ps (SS, 0.63 V, 100 C),
with eleven SRAM macros and three modes (`func_25g`, `func_12g5`, `scan_shift`).

![Placed bsync, placement 3 (the routed and filled database is in runs/route-3.png)](runs/layout.png)

The specification is in `doc/`: the interface (ports, registers, status events and their
order), the plan (units, pipeline, memories, clocking, floorplan and the derivations of
its sizes), integration notes for the MAC and LDPC sides, and the design review table
with the test or run that covers each case.

## Status

The design is **not signed off**. The RTL is frozen at commit f56da6a (record in
`runs/rtl-freeze.rst`). The flow runs from a clean checkout to GDS with `make final`, and
`make signoff` adds the sign-off command and the project's own checks on the final
database. The figures below name the run that made them. Each run is listed in
`runs/runs.csv`, with a record of each run that decided something.

Closed:
- Specification, reference model, full RTL at `CORR_TAPS` 24, and a self-checking bench
  of twelve runs written from the specification. In CI, `signoff run --only
  lock,design,bench,mutants,coverage` passes: 18 of 18 bench items, 29 of 30 mutants (18
  of 20 in control logic), 98.99% of lines and 97.72% of branches (commit f56da6a).
- The four-state reset check passes on the RTL in all three cases, including the minimum
  core reset of four `rx_clk25` cycles from power-up. A core reset clears the `rx_clk12`
  side of the clock mux asynchronously, so `core_clk` runs from `rx_clk25` within 2.5
  cycles and every output is known from 1,507 ps.
- A descriptor taken after its start opens its window four cycles after it is taken, also
  into a FIFO slot whose previous start lies ahead of the timebase (bench run `registers`
  and the burst-control unit test).
- Five control clock gates bring idle power to 13.45% of full load, against 15%, on the
  final database of route 3 with its extracted parasitics (`make check-idle-power`). The
  descriptor FIFO, burst control, the status queue, register access and the patterns sit
  behind them. This changed the plan's clocking, and the design review lists it as CH-1.
- Constraints for the three modes. `signoff run --early` passes on the placed database
  (lock, placement, exceptions, constrained, sdc).
- Clock tree: the mux synchronizers sit beside the clock pins on nets of their own, and
  the banks are clocked 40 to 75 ps ahead of their channel registers, which removed most
  of the SRAM hold buffering (`runs/cts-2.rst`).

Open (rows in `signoff/pending`):
- The design is routed but not closed. The full sign-off run on the final database of
  route 3 (flow of commit 6c4610b, timing ECO of 45851d7) fails structure, gatesim, power,
  ir, rtl, lvs, drc, electrical, slack and clocks. Each item has its row in
  `signoff/pending`, and the run is in `runs/signoff-1.rst`.
- Timing: func_25g setup is -11.0 ps at the slow corner (64 endpoints), hold -25.0 ps at the
  fast corner and -189 ps in scan_shift. The clock tree's branch pads were sized on the
  placement estimate of the clock wires, about twice the extracted delay, so the branches
  land 80 to 140 ps apart after routing. The clock report gives 445.1 ps of insertion and
  137.7 ps of skew at the slow corner, against 350 and 80.
- The synthesis script bit-blasts the ports and uses one tie cell for the whole design.
  The first stops the gate-level bench and the power and IR-drop checks, and the second
  gives 133 slew misses. Both are fixes in `flow/synth.tcl` that need a run from synthesis.
- The routed database has two M4 spacing violations at the lowest read pin of the upper
  two shift tables. The streamed GDS misses 247 shapes of the database, and the DRC deck
  reports markers that stock blocks do not have, which points at the stream.
- The RTL check proves 8,128 of 11,552 registers and finds 180 RTL registers with no
  partner in the netlist. The difference has not been diagnosed.
- Scan shift on the final netlist fails in chains 3 to 8, from the shift hold misses.
- The final database has 59,294 cells against the planned 50,000.
- Mutants 2, 94 and 108 survive the top-level bench. Mutant 2 needs a search MISSED to wait
  third in the status queue, which only a rate switch that starts in the cycle of a lock
  decision gives, and the specification leaves the switch's start open by two word times.
  Mutant 94 changes a clock-gate hold count and mutant 108 holds the input gate open,
  which only cost power, and the bench sees ports alone. The status-queue and
  burst-control unit tests catch all three.
- `make signoff` has not run end to end. Its parts were run one by one on the final
  database. `make handoff` writes the views from the final database. Its Liberty models
  describe func_25g only.

## Targets and measured results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Hand-off throughput | at least 25 samples a cycle | 25 | sign-off bench, signoff-1 |
| Detect latency | at most 10 cycles | 9 | signoff-1 |
| Hand-off latency | at most 6 cycles | 5 | signoff-1 |
| Lock latency | at most 720 cycles | 705 | signoff-1 |
| Mutants caught | 85% all, 70% control | 29 of 30, 18 of 20 | signoff-1 |
| Coverage | 90% lines and branches | 98.99% lines, 97.72% branches | signoff-1 |
| Synthesized cells | near 50,000 placed | 50,814 | signoff-1 (size) |
| Final cells | about 50,000 | 59,294 (open) | signoff-1 (placement) |
| Utilization | 52% at floorplan | 53.0% placed, 54.9% final | place-3, signoff-1 |
| Setup, slow corner | 0 ps | func_25g -11.0 ps (open), func_12g5 +171.3 ps, scan_shift +265.6 ps | signoff-1 |
| Hold, every corner | 0 ps | func_25g -25.0 ps, scan_shift -189.1 ps (open) | signoff-1 |
| core_clk insertion | at most 350 ps | 445.1 ps slow, 346.0 ps typical, 296.3 ps fast (open) | `make clock-report`, route 3 |
| core_clk skew | at most 80 ps | 137.7 ps slow, 105.3 ps typical, 90.3 ps fast (open) | `make clock-report`, route 3 |
| Port-register spread | at most 25 ps | 16.8 ps slow, 15.4 ps typical, 15.3 ps fast | `make clock-report`, route 3 |
| Rate switch | at most 8 `rx_clk12` cycles, phases at least 500 ps | RTL 3.25 cycles, 502.347 ps; netlist 3.14 cycles, 25G low phase 487.06 ps at the slow corner and 3.10 cycles, 494.27 ps at the fast corner (open) | `make checks-rtl`, `make check-rate-switch ODB=...` |
| Four-state reset | no control output unknown after reset | RTL known from 1,507 ps, final netlist from 2,512 ps | `make checks-rtl`, `make check-xreset ODB=...` |
| Scan chains | 16 chains shift correctly | 10 of 16 on the final netlist (open) | `make check-scan-shift ODB=...` |
| SLVT share | at most 35% of cells | 1.77% | `make check-vt-share ODB=...` |
| Idle power | at most 15% of full load | 13.45% | `make check-idle-power ODB=... SPEF=...`, route 3 |
| IR drop | at most 2.5% | not run (open) | signoff-1 |
| DRC, LVS, routing | the command's rules | fail (open) | signoff-1 |

signoff-1 is `signoff run signoff/bsync.toml --record` on the final database of route 3
(`runs/signoff-1.rst`). The own checks ran on the same database and its SPEF.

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
