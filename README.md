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

**Release 1.0 is commit 1c0b4f3.** One `make -j4 signoff` at that commit, in this
checkout with an empty build folder, built the block from synthesis to the filled GDS in
3 h 19 min and gave **SIGNOFF PASS** (29 checks passed, 5 not applicable), and the
hand-off views, rate switch, reset, scan shift, SLVT share and idle-power checks pass. One project check
fails: the clock report, with core_clk insertion of 400.7 ps at the slow corner against
350 ps. The block is signed off by the sign-off command, but this target of the
specification is missed after three builds of the clock tree, and it stands in
`signoff/pending` with its best figure, route 7's.

The third build (route 8, commit 0dda4a6) came to 438.7 ps and 127.3 ps of skew and failed
the sign-off command, so the flow went back to release 1.0's, and this checkout's flow
rebuilds route 7. `runs/route-8.rst` records that build, what it did to the trunk (the
hub's output 11.8 ps earlier) and to the input branch (66 ps of wire on one net), and the
global-route result of a copy of the input branch's root gate that a fourth build would
take up.

The release database is route 7's: the end-to-end run at 1c0b4f3 (23 December, 19:37 to
22:57 UTC) rebuilt it stage by stage with route 7's figures at every stage and the same
sign-off figures to the last digit. Route 7 had first been built and signed off in steps
at eff7237, whose flow files are 1c0b4f3's apart from the idle-power check (which now
also runs on mutants 94 and 108) and `signoff/pending`. `runs/release-1.0.rst` gives the
end-to-end run's stage times, the tool's summary lines and the own checks, and the
earlier runs on route 7; `runs/route-7.rst` gives the build. `runs/signoff.csv` was
renewed with `--record` on the end-to-end run's database. `make` ends with exit status 2
on that run because the clock report fails, as the open row below says. Each run is
listed in `runs/runs.csv`.

![Routed and filled bsync, release 1.0 (route 7)](runs/route-7.png)

Closed on release 1.0:
- Timing: setup +9.78 ps (func_25g, slow corner) and hold +1.27 ps (scan_shift, fast
  corner), met in all three modes at every corner. The timing ECO on the routed database
  converged in two rounds.
- Electrical: no slew, capacitance or fanout miss; worst slew 0.260 ns against 0.32 ns.
  The 25 misses of route 6 were on two nets that case analysis holds constant in every
  mode (`scan_mode` and `scan_en`). The resizer does not repair a constant net, so the ECO
  frees both ports for an electrical repair of the failing nets alone.
- Clock-pin slew: 50.9 ps at the typical corner against 60 ps. It was 110.7 ps, at two
  leaves reaching 40 um into bank channel 4, and each leaf now has a buffer at its far
  group.
- Mutants 94 and 108 of the command's draw, which only hold the search or the input root
  gate open and change nothing at the ports that the interface fixes, fail the
  idle-power check in their netlist form: 33.77% and 37.65% of full load against 15%
  (release 1.0's end-to-end run, `runs/release-1.0.rst`). By the RTL, the only other thing
  they change is how soon a window whose start has passed opens, inside the four cycles
  the interface allows. The command's mutants check counts them as survivors of the
  bench, within its bar.
- Function: bench 18 of 18, mutants 30 of 30 (18 of 20 in control), coverage 98.99% of
  lines and 97.72% of branches, gate-level bench 24 of 24 on both netlists, RTL check,
  equivalence, crossings, structure.
- Layout: DRC, LVS, routing, parasitics, placement, power grid, macros, power, and the
  lock of the specification's limits.
- Clock tree: skew 61.8 ps and port-register spread 17.1 ps at the slow corner; insertion
  at the typical (318.4 ps) and fast (277.9 ps) corners; duty-cycle distortion at the mux
  1.1 ps against 2 ps.
- Static IR drop: 1.87% on VDD (13.1 mV) against 2.5%.
- Own checks:
  - four-state reset: outputs known from 2,511.7 ps
  - rate switch: on the RTL and with the slow and fast SDF, every phase at least 501.3 ps
  - scan shift: all 16 chains, 3 lockup latches
  - SLVT share: 2.49%
  - idle power: 13.41% of full load
  - hand-off views: load back in OpenROAD, OpenSTA and KLayout

Open (the row in `signoff/pending`):
- Clock insertion at the slow corner: 400.7 ps against 350 ps, missed after three tree
  builds (423.5, 400.7 and 438.7 ps at the slow corner); typical and fast pass.

Weaknesses seen on the third tree build (route 8, set aside) and not followed up
(`runs/route-8.rst`):
- The ECO's own timing did not find two hold misses that the sign-off command found
  there: -8.5 ps in scan_shift at the forwarded-clock output pins, and -3.8 ps at the
  fast corner from `phy_data[18]` to a bank channel register. On release 1.0 the sign-off
  command finds no hold miss.
- The command's rtl check failed there with the same synthesis netlist, its RTL read
  differing from release 1.0's; the cause was not looked into. It passes on release 1.0's
  end-to-end run.

Against the plan:
- Size: 59,661 placed cells against the planned 50,000 at the lowest `CORR_TAPS`. The
  plan gives the measured size by unit and stage; hold repair adds 4,125 cells.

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
