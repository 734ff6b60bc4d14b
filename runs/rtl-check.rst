The rtl check on release 1.0's netlists
=======================================

On route 8 the sign-off command's rtl check failed with 4,654 registers and the output
``s_axi_wready`` unmatched, although route 8's synthesis netlist was release 1.0's, where
the check passed. Its RTL side counted 11,670 registers on route 8 against 11,728 on
release 1.0 (run record of route 8). Route 8's output folder is gone, so only what that
record and the README kept of it is known. We looked for an input on the project's side
that could make two reads of the same RTL differ by 58 registers, and ran the check twice
more on release 1.0's netlists.

What was run
------------

Both runs used ``signoff run signoff/bsync.toml --only rtl -j 2 -v`` at commit e4a53a7,
with the build folder holding copies of release 1.0's synthesis and final stages from its
end-to-end run. The command's report gives the same hashes for ``bsync.v``, ``bsync.odb``
and ``design.json`` as release 1.0's sign-off report.

==========================  =======================  =========  ========  ==========
Run                         Registers proved         Outputs    Verdict   Time
==========================  =======================  =========  ========  ==========
release 1.0, end to end     11,720 of 11,728         182 / 182  pass      838 s
rtl check, run 1            11,720 of 11,728         182 / 182  pass      253 s
rtl check, run 2            11,720 of 11,728         182 / 182  pass      220 s
route 8 (run record)        RTL side 11,670          fail       fail
==========================  =======================  =========  ========  ==========

In both runs the clocks and resets of 11,624 registers and all 1,223 macro inputs were
proved equal, and 64 random runs of 20,000 cycles found no difference. The list of what
was not proved is the same file in both runs as in release 1.0's: eight registers left to
the random runs (five bits of ``u_syndrome.u_weight.row_count``, ``merge_mask[24]`` and two
bits of ``u_ctrl.prep_shift``) and the three scan lockup latches, which only the final
netlist has. The check is stable across the two runs.

How the check reads the RTL
---------------------------

The check's logs show its read. It takes the files of ``design.json`` in their listed
order, with ``-Irtl``, top ``bsync`` and no parameter or define. It first tries
``read_verilog -sv``, which stops in every run, release 1.0's included, on the immediate
assertion in ``rtl/bsync_buffer.sv``:

::

   rtl/bsync_buffer.sv:59: ERROR: syntax error, unexpected TOK_ELSE, expecting ';'

It then reads with ``read_slang --top bsync --single-unit --keep-hierarchy --compat=vcs
--ignore-assertions``, flattens and maps to generic gates. The kit cells that the RTL
instantiates (``BUFx4``, ``ICGx1``, ``NOR3x1``) and the two SRAMs are black boxes.

Synthesis (``flow/synth.tcl``) reads ``SYNTH_FILES``, which the Makefile takes from the
same list less any file under ``rtl/models/``. The list has none there, so the order is
the same. It uses ``read_slang --threads 4 --ignore-assertions`` with no ``-G``, since
``SYNTH_PARAMETERS`` is not set. ``CORR_TAPS`` is a localparam of the package (24), the RTL
has no ``define``, ``ifdef`` or ``include`` directive, no file is listed twice and no module
is defined twice.

A read of our own in Yosys (read, flatten, map the memories and count flip-flop bits, not
kept in the project) gave 11,717 bits in each of six variants: the synthesis options, the
check's options, both with the file list reversed, four threads against one, and one
compilation unit against one per file. The read of our RTL does not depend on file order,
unit, threads or hierarchy.

Finding
-------

No input on the project's side makes the two reads differ. The RTL, ``design.json``,
``flow/synth.tcl``, the Makefile and ``signoff/bsync.toml`` are the same at route 8's commit
(0dda4a6) and at release 1.0 (1c0b4f3), and route 8 used release 1.0's synthesis netlist.
Nothing was changed.

The one input of the check that did differ is the final netlist. Route 8's clock tree stage
moved the forwarded clocks' port buffers to the ungated branch and then deleted the RTL's
two forwarded-clock cells, ``u_clocks.u_mac_clk.u_cell`` and ``u_clocks.u_ldpc_clk.u_cell``,
which were left without a load. Release 1.0's final netlist still holds both, each driving
a net with no load. The check takes these kit cells as black boxes of the RTL, so a final
netlist without them may be paired differently. The second clock plan takes the forwarded
clocks from leaf-level buffers, so the next tree build should keep these two cells in the
netlist and run the rtl check on its first final database.

Not settled
-----------

Without route 8's database and output folder we could not show whether the two deleted
cells account for the 58 registers and the 4,654 unmatched ones, nor what the second read
in that folder was. Nothing seen here shows the command at fault. The proof's AIG file
differs in a few bytes between runs 1 and 2, while every count and the unproved list agree.
