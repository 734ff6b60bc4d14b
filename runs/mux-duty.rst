Clock mux duty cycle: cell choices against the 2 ps budget
==========================================================

At 25G each rate-clock phase is 502.35 ps, and the rate-switch limit of 500 ps leaves
2.35 ps for the difference between the fall and the rise delay from the rx_clk25 pin
to the mux output. The rate-switch bench on the final netlist of route 3, once its SDF
was really annotated (maximum values, with the conditional delays folded), showed a
steady low phase of 487.06 ps at 25G. The combining gate's fall is the cause:

::

   rise  7.5 (pin) + 15.9 (side gate) + 21.2 (OR3x2) = 44.6 ps
   fall  7.2 (pin) + 16.7 (side gate) + 35.9 (OR3x2) = 59.9 ps

The OR3's fall follows the rise of its internal NOR3, through three PMOS in series, so
the gate is slow to fall at any load. `runs/mux-duty-sweep.tcl` measures the difference
by STA on a clock-tree database for every combination of pin buffer, side gate,
combining gate and trunk driver, one corner a session. It ran on the clock-tree
database built by the flow of commit d8d74fe (with the pin buffers) from placement 3,
with placement parasitics: once with its default lists (72 combinations a corner) and
once with `SWEEP_PIN_BUFFERS="BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx10"`,
`SWEEP_GATES=ICGx1`, `SWEEP_COMBINES=OR3x1` and `SWEEP_TRUNKS=BUFx24`.

==================================  ========  =========  =======
Pin buffer, side gate, combining    slow      typical    fast
==================================  ========  =========  =======
BUFx12f, ICGx1, OR3x2 (the flow)    16.92     10.98      8.22
BUFx12f, ICGx1, OR3x1 (best)        12.17     8.07       6.14
BUFx12f, ICGx2, OR3x1               13.09     8.38       6.02
BUFx12f, ICGx1, OR3x4               25.36     16.43      12.30
BUFx6f, ICGx1, OR3x1                12.20     8.11       6.16
BUFx2, ICGx1, OR3x1                 12.50     8.51       6.64
==================================  ========  =========  =======

Figures are fall minus rise in ps, with a BUFx24 trunk driver. No combination comes within 2 ps at any corner, and
no buffer has the opposite skew that could cancel the OR3's. The trunk driver, the only
load of the combining gate, moves the figure by 0.01 ps. Meeting the budget needs a
combining gate of another structure, which is a change of `bsync_clock_or` in the RTL
and is open. The flow keeps OR3x2, since OR3x1 alone would still miss by 10 ps.
