# Poinsettia-BSYNC

Poinsettia-BSYNC is the burst delimiter search and codeword lock block of a 50G-PON OLT
upstream receiver. It takes 25 soft samples a cycle from the PHY, finds each burst's
delimiter by correlation at all 25 alignments, realigns the burst onto codeword
boundaries for the LDPC decoder, and confirms lock by the syndrome weight of the first
codeword. A pre-lock buffer of eight SRAM banks lets it replay a burst after a false
start. The block is one flat level, `bsync`, on ASAP7 at 1,000 ps (SS, 0.63 V, 100 C),
with eleven SRAM macros and three modes (`func_25g`, `func_12g5`, `scan_shift`).

![bsync by unit, release 1.2](runs/release-1.2-units.png)

Release 1.2, cells by unit: search (correlator and detector) light green, syndrome brown,
window and pre-lock buffer channels green, burst control orange, status events teal,
descriptor FIFO purple, register bridge cyan, AXI4-Lite slave red, rewind magenta,
clocks and resets blue, clock tree and port logic grey. The eight banks stand along the
south edge and the three shift tables in the north-east corner, framed.

The specification is in `doc/`: the interface (ports, registers, status events and their
order), the plan (units, pipeline, memories, clocking, floorplan, power grid and the
derivations of their sizes), the integration notes for placing the block on a chip, and
the design review with the test or run that covers each case.

## Status

**Release 1.2 is signed off: SIGNOFF PASS (29 passed with the lock compared, in the checkout; 28 in the clone, which has no lock file), and every project check passes.**
It carries three port repairs in the register bridge and burst control, the shift-table
enables driven from registers alone, bench cases that fail on the old RTL, `scan_en` timed
in `scan_shift` through a buffer tree of its own, and a clock trim at the start of the
timing ECO (record: `runs/release-1.2.rst`). Its build is a fresh clone with an empty
build folder: `make -j4 signoff` at commit 72db79b built every stage, and `make -j4
signoff` at commit 36f1c3b, whose flow changes nothing ahead of the ECO (each stage's input
hash matched), then ran the timing ECO, finishing, the sign-off command, the clock report,
the hand-off views and the own checks again. The figures below come from that build.

Release 1.1 (commit 22c6fee, `runs/release-1.1.rst`) is the previous signed-off layout,
with the RTL defects that release 1.2 repairs. Release 1.0 is commit 1c0b4f3.

Changed on `main` since release 1.2: the bench only. `back_to_back` now holds two lock
checks in flight: a window opened after a one-codeword burst's codeword 0 detects two
cycles before that burst's LOCK, and its own FALSE_START must be replayed to a DETECT and
LOCK, since its check started after its window opened. With the check queue's head left
holding the earlier check's replay right when it pops (the earlier check lost that right
when the later window opened), `back_to_back` fails with MISSED (cause 2) in place of the
replay's DETECT; the bench had passed with that fault. The RTL and flow are release 1.2's.
A rebuild at f5d5925 from an empty build folder ran the new case on the final netlist
too: SIGNOFF PASS (28 passed in the clone, which has no lock file), gate simulation 24 of
24, clock report 54 of 54, with release 1.2's figures (record: `runs/bench-two-checks.rst`).

Changed on `main` from release 1.1 to release 1.2:
- RTL: the register bridge's answer fields have no reset and change only before `ack`
  rises, so a core reset no longer turns an answer in flight into OKAY with zero; a
  request stays up through `aresetn` until the core answers, so the next access gets its
  own answer; the write stream to the pre-lock buffer stays on while an earlier burst's
  rewind stream reads; the shift-table macros' enables no longer see the reset directly.
- Bench: cases in `core_reset`, `axi_reset` and `back_to_back` that fail on release 1.1's
  RTL (9, 18 and 21 errors) and pass now; the reference model keeps writing while an
  earlier stream runs.
- Constraints and flow: `scan_shift` no longer holds `scan_en`, so its 2,000 ps budget is
  timed to every scan flop and clock gate, together with the capture paths at the shift
  clock. Placement builds a `scan_en` tree (330 buffers) in place of the 30-buffer chain
  that repair_design made, the 19 falling-edge scan flops take `scan_en` through a branch
  of their own, and the tree stage and the ECO repair `scan_shift` at the slow corner too.
  scan_shift setup is +137.3 ps at the slow corner (hand-off SDC).
- Clock trim (`flow/eco_clock.tcl`): the timing ECO first times the routed tree on
  extraction in `func_25g` at the slow corner. A gate whose sinks are later than 345 ps
  loses delay buffers, and a late leaf of an unpadded gate moves to its nearest branch.
  On 72db79b's routed tree it took one of the nine delay buffers off bank 0's west gate
  (364.9 ps before) and moved one syndrome leaf (350.8 ps before) from a branch 48.6 um
  away to one 11.4 um away. The tree stage had set those buffers on its placement estimate,
  which gives the tree's nets the signal wire until the global route marks them as clock
  nets.
- Idle-power check: mutant 93 (`write_active` held high, a survivor of the command's new
  draw) has a netlist form too, `u_gate_in` held open, and it is caught at 38.20%.
- Documents: the interface specification closes the open cases of the burst sequence,
  status events, registers, resets and scan; the plan says which threshold voltages are
  built and how the trim works; the design review gives CR-1 to CR-6 their status; the
  integration notes give release 1.2's figures.

![Routed and filled bsync, release 1.2](runs/release-1.2.png)

Closed on release 1.2 (`runs/release-1.2.rst`):
- Sign-off command: SIGNOFF PASS, 29 passed with the lock compared; setup +12.37 ps (func_25g, slow), hold
  +5.02 ps, no electrical miss; 60,765 cells, 10,245.9 um2.
- Clock report: 54 of 54 items at every corner.
- `scan_en`: timed in `scan_shift` and met.
- Own checks: hand-off views, reset, rate switch, scan shift, SLVT share and idle power
  (13.90%; mutants 93, 94 and 108 caught), each failing on its bad input.

Open: nothing in `signoff/pending`.

Weaknesses seen and not followed up:
- The clock report passes by little at the slow corner: insertion 348.8 ps against
  350 ps and the PHY port registers 24.9 ps from the register mean against 25 ps, both at
  bank 0's west region. The trim counts a delay buffer at its own delay, but it takes off
  the one nearest the gate, whose load the next buffer then drives: counted at 28.4 ps, it
  brought the region 16 ps earlier. The trim also reads the port window's early side
  only. Taking buffers off from the tap's end and counting the late side of the window
  is written down in `runs/release-1.2.rst`; its one run stopped on a held pin
  (ODB-0370) and it is not in the flow.
- The tree stage's placement estimate gives the tree's nets the signal wire (their type
  becomes CLOCK only at the global route). Marking them as clock nets at the tree stage
  set the delay right on the estimate, but the tree it led to stopped the global route
  on GRT-0228 in its first repair, or left -88.4 ps of setup after it; the tree stage is
  as at 72db79b (`runs/release-1.2.rst`).
- `flow/finish.tcl`'s timing report loads the slow and fast corners in one session, and the
  stage reports of `flow/timing_report.tcl` read the kit's SEQ views and the constraints
  before the parasitics; `flow/cts_repair.tcl` loads two corners in one session. The ECO
  and the sign-off command are the figures to read.
- Timing the capture paths in `scan_shift` added hold repair at the slow corner (4,693 hold
  buffers at the tree stage in all, against release 1.0's 4,125).
- The reference model opens a late descriptor's window one word later than the RTL (third
  word after the take, as simulated); the bench accepts both.
- The stage budgets of the spine and the burst-control gate were missed on release 1.1
  and are not measured on release 1.2.

Against the plan:
- Size: 60,765 placed cells against the planned 50,000 at the lowest `CORR_TAPS`. The
  plan gives the measured size by unit and stage.

Scripts kept under `runs/` belong to the runs whose records name them and run at the
commits those records give; no earlier ECO patch or metal change is carried.

## Targets and measured results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed with the lock compared (`record` passed against the record renewed from the candidate) | release 1.2, `signoff run` in the checkout |
| Hand-off throughput | at least 25 samples a cycle | 25 | release 1.2 |
| Detect, hand-off, lock latency | at most 10, 6 and 720 cycles | 9, 5 and 705 | release 1.2 |
| Mutants caught | 85% all, 70% control | 30 of 30, 17 of 20 (93, 94 and 108 caught by the idle-power check) | `signoff run --only mutants` at f5d5925 |
| Coverage | 90% lines and branches | 98.98% lines, 97.73% branches | `signoff run --only coverage` at f5d5925 |
| Final cells | about 50,000 | 60,765 (plan corrected to the measured size) | release 1.2 |
| Outline | die at most 41,263 um2 | 285.12 x 144.72 um, 41,262.6 um2 | release 1.2 |
| Utilization | 52% at floorplan | 55.5% final | release 1.2 |
| Setup, slow corner | 0 ps | func_25g +12.37 ps; scan_shift +137.3 ps | release 1.2 (sign-off command; hand-off SDC) |
| Hold, every corner | 0 ps | +5.02 ps worst | release 1.2, sign-off command |
| Slew, capacitance, fanout | the command's limits | pass | release 1.2 |
| Clock-pin slew, typical | at most 60 ps | 41.5 ps | release 1.2 |
| core_clk insertion | at most 350 ps | 348.8 ps slow, 273.7 ps typical, 236.5 ps fast | `make clock-report`, release 1.2 |
| core_clk skew | at most 80 ps | 54.4 ps slow, 40.4 ps typical, 39.2 ps fast | `make clock-report`, release 1.2 |
| Port registers from the register mean | at most 25 ps | PHY 24.9 ps slow, 10.8 ps typical, 2.5 ps fast; MAC and LDPC at most 19.5 ps | `make clock-report`, release 1.2 |
| Forwarded clocks after the register mean | at least 18 ps | `mac_clk` 31.0 ps, `ldpc_clk` 35.1 ps (fast corner, the closest) | `make clock-report`, release 1.2 |
| Duty-cycle distortion at the mux | at most 2 ps | at most 1.3 ps | `make clock-report`, release 1.2 |
| Rate switch | at most 8 `rx_clk12` cycles, phases at least 500 ps | within 3.25 cycles; phases at least 501.3 ps (slow and fast SDF) | `make check-rate-switch`, release 1.2 |
| Four-state reset | no control output unknown after reset | final netlist known from 2,511.7 ps | `make check-xreset`, release 1.2 |
| Scan chains | 16 chains shift correctly | 16 of 16 | `make check-scan-shift`, release 1.2 |
| SLVT share | at most 35% of cells | 2.97% | `make check-vt-share`, release 1.2 |
| Idle power | at most 15% of full load | 13.90%; mutants 93, 94 and 108 in netlist form 38.20%, 33.32% and 38.20% (caught) | `make check-idle-power`, release 1.2 |
| Power, typical corner | (reported) | 73.91 mW, 54.29 mW of it in the SRAMs (estimate) | release 1.2 |
| IR drop | at most 2.5% | 1.87% VDD (13.1 mV), 1.28% VSS | release 1.2 |
| DRC, LVS, routing | the command's rules | pass | release 1.2 |
| Record | main figures within 2% of `runs/signoff.csv` | pass (record renewed from the candidate's database) | release 1.2, `signoff run` |
| Hand-off views | every view read back | pass | `make handoff`, release 1.2 |

Release 1.2 is the build described under Status (`runs/release-1.2.rst`); its
own checks ran on the final database and its SPEF. Figures through an SRAM rest on the SRAMs'
typical-only views and are estimates.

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
| `make checks-rtl` and the `check-*` targets | The project's own checks (reset, rate switch, scan shift, SLVT share, idle power), on the RTL or on `ODB=` and `SPEF=`. Each also runs on a bad input and must fail there; the idle-power check also runs on the netlist form of mutants 93, 94 and 108 and must fail on each. |

The bench cases in `tests/cases/` are generated by `tests/cases/gen_cases.py` from the
reference model in `model/`.
