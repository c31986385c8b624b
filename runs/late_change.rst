Late change
===========

The change
----------

A parse error now ends the slice's error state at the next superframe start,
and a start also wins over an error found in its own clock, which belongs to
payload cycle 255 of the old superframe and is still counted (review row R2).
In ``parse_carry`` the error state's next value becomes
``~table_start & (cycle_error | error_state)``. The arming register and the
port register of ``cfg_restart`` lose their loads. The RTL patch is
``eco/01_parse_error_clear_rtl.patch``, and ``eco/02_parse_error_clear_bench.patch``
changes the bench's scoreboard, the model, its tests and the interface
specification (section Parse errors and the ``RESTART`` row). ``make eco``
applies both to a copy of the sources, generates that copy's model cases
again and synthesizes it: 23,320 cells and 3,697 flops, two flops fewer than
the frozen slice.

The first version of the patch kept set-wins for an error that meets the
start, as the frozen design does. That disagreed with review row R2 and the
plan, and was changed before any sign-off run of the change counted. The
changed bench fails on that version (``parse_errors`` with 290 wrong words,
``model_case`` with 40).

Slice ECO
---------

``make eco-slice`` on commit ``e2319db`` runs ``flow/eco/slice_eco.tcl`` on
the signed-off routed slice in 13 s at 4 threads. The new netlist's fan-in
cone of ``u_datapath.u_carry.error_state`` is 17 cells back to registers and
``rst_n``. It is built new, because the new netlist's gate names do not match
the layout's, so the cone carries its own copy of the exit-error lookup on
``entry``, which the layout already has for ``parse_error``. The old next
state was two cells, which the sweep removed with the dead logic:

.. code-block:: text

   changed u_datapath.u_carry.error_state$_SDFF_PP0_ D
   swept _42631_ OA332x1_ASAP7_75t_R
   swept _42630_ INVx1_ASAP7_75t_R
   removed cfg_restart_q$_SDFF_PP0_
   removed u_datapath.u_carry.armed$_SDFF_PP0_
   swept _42640_ AND2x2_ASAP7_75t_R
   swept _42638_ AND3x1_ASAP7_75t_R
   swept input1033 HB1xp67_ASAP7_75t_R
   swept _42637_ NAND2x1_ASAP7_75t_R
   chain 12: 231 registers before, 230 after
   chain 13: 231 registers before, 230 after

Three tries preceded this run. The first removed the dead registers one at a
time and stopped, because the restart port register still drove the arming
register's next state; the registers now go together and the sweep follows.
The second took ``rd_data[116]`` for a scan stop while tracing chain 6, since
a head-data register drives both; only ``scan_out`` ports end a chain now.
The third repaired hold with the route stage's 5 ps margin, and the repair
padded every narrow endpoint of the signed-off layout, 328 buffers for a
17-cell change. The ECO's hold margin is now just under zero
(``ECO_HOLD_MARGIN``), so that only what the change breaks is repaired, and
the change broke nothing.

.. list-table:: Slice before and after the change (flow figures in ps, extracted)
   :header-rows: 1

   * - Figure
     - Signed off (route stage)
     - After the ECO
   * - SS setup, SS hold
     - +30.9, +27.5
     - +30.9, +27.6
   * - FF setup, FF hold
     - +318.8, +7.0
     - +313.1, +7.0
   * - Flops, cells without fill
     - 3,699, 26,186
     - 3,697, 26,195
   * - Cell area, utilization
     - 3,539.1 um², 70.0%
     - 3,539.4 um², 70.0%
   * - Clock latency at SS (first and last register)
     - 163.0 to 204.5
     - 163.8 to 205.2
   * - Router markers
     - 0
     - 0

The whole sign-off run of the changed slice, ``signoff run
signoff/demap_slice_eco.toml -j 8 --record`` on commit ``44fb385``, gives
SIGNOFF PASS (its run before that passed every check but ``record``, which
had no row yet):

.. code-block:: text

   frozen: cells_added 17, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 50
   slack: setup +37.8 ps (func, SS), hold +6.9 ps (func, FF), as the frozen slice
   power 40.8 mW on the workload run, IR drop 0.47%
   equiv and rtl against the changed RTL, gatesim, coverage (lines 397 of 397,
   branches 121 of 121), mutants (survivors 7, 28, 98, 101, 102 and 108), bench
   with the changed scoreboard: pass

The ``[frozen]`` table holds pins, pin order, outline, placement and the
clock tree to the signed-off layout, with the eight removed cells listed and
their reason. The change's own targets are at most 40 cells added, at most 10
removed and none moved.

Top
---

The slice's LEF is unchanged, byte for byte, and only its ``cfg_restart`` pin
lost its timing arcs. The top keeps its signed-off layout and netlist, and
its GDS is merged again with the changed slice (``make eco-top-finish``).

The top's whole sign-off run on the changed slice, ``signoff run
signoff/demap_top_eco.toml -j 10`` on commit ``7d710b8`` (74 minutes),
passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had
no row for it yet. The run with ``--record`` on commit ``379d825`` gives
SIGNOFF PASS with the same figures, which equal the frozen top's:

.. code-block:: text

   slack: setup +20.5 ps (func, SS), hold +7.1 ps (func, FF), 37,206 timed endpoints
          (37,222 before: the eight cfg_restart pins have no check now)
   constrained, sdc, exceptions, clocks, electrical, corners, parasitics: pass
   power 363.2 mW at TT, each slice with the 40.83 mW of its own run; IR drop as before
   levels: the changed slice's run says PASS on the same GDS and RTL
   bench, coverage, gatesim, equiv and rtl on the changed RTL, mutants
   (control survivors 93, 97, 99, 101 and 106), drc, lvs: pass

The top's ``[frozen]`` table is left out: its layout is the signed-off one,
file for file, and the sign-off command refuses a start that equals the final
layout.

Flat timing and the project's own checks
----------------------------------------

``make eco-check-flat`` (the flat check on the top run above and the
changed slice's run, both corners, both modes) passes on commit
``fd52f5a``: SS setup +2.7 ps, on the same chain path as before
(``u_slice_1``'s last chain flop, now ``cfg_words_q[0]``, to
``scan_out[26]``, +3.0 ps before), FF hold +6.9 ps inside a slice. The scan
flush passes through all 16 chains of the changed slice (230 to 232 flops)
and all 156 chains at the top, the four-state reset check passes on the
changed RTL and both netlists at both levels, and idle power is 0.16% of
full load for the slice and 3.56% for the top, as before (``make
eco-checks`` items on commit ``44fb385``).

What was not run
----------------

The changed design's bench checks that ``RESTART`` no longer acts, but that
check can fail only on hand-made RTL variants (tried on scratch copies that
keep the arm or clear at once), since no mutant reaches a pin without load.
The interface rule that a resync also ends the error state cannot be told
apart at the ports, because every return to traffic passes a start. The new
mutant survivors are listed in the README.

Release 1.1: the late change keeps the spares
---------------------------------------------

From release 1.1 both levels carry spare cells, named
``spare_<island>_<kind>_<n>``, and the spare flops are stitched into the
chains. The 1.0 script removed every register of the layout that the changed
netlist lacks. Spare flops are in no synthesized netlist, so making the change
again on a slice with spares would have removed all of them (review row S1).
We saw this on a scratch copy of the routed slice with a hand-made island
``parse`` of ten spares beside the error state register: two tie cells, six
gates and two flops on the error state's gated clock leaf, one stitched into
chain 14 and one with its scan input tied low. The 1.0 script, run from a
scratch copy with one line added to print its removal list, picked both spare
flops for removal and then stopped on the unstitched one, whose output has no
net:

.. code-block:: text

   eco (1.0 rule): registers to remove: {cfg_restart_q$_SDFF_PP0_}
     {u_datapath.u_carry.armed$_SDFF_PP0_} spare_parse_flop_0 spare_parse_flop_1
   Error: slice_eco.tcl, 294 invalid command name "NULL"

The script now removes only registers that are in the frozen synthesized
netlist and missing from the changed one (the cone extractor reads both), and
never a cell named ``spare_*``, which the dead-logic sweep also passes over. It
writes its edits into ``edits.tsv`` in its stage folder, one row per cell added
or removed with its master and reason, and stops if a cell changed without a
reason or if the spares differ from those it started with. The make rule turns
that list into ``frozen_except.toml`` (the removed cells and any clocked cell
added), which ``signoff/demap_slice_eco.toml`` includes, so the ``[frozen]``
exceptions are the run's own edits instead of 1.0's names. CI builds no
layout, so its function checks of the changed slice include an empty stand-in
(``-D eco_edits=signoff/demap_slice_eco.function.toml``).

A spare census (``checks/spare_census.py``) lists a layout's spares by island,
kind and master, with the flops' clock nets. ``make eco-check-spares``
compares the changed slice with the frozen one and fails if an island's count
of a kind differs, a spare is missing, new or of another master, a spare
flop's clock net changed, or either layout has no spares. It also fails a
layout whose island lacks its two tie cells on their nets, a spare flop with
no clock, or a DEF and netlist that disagree on the spares.

The runs below were made on the work tree based on ``73d6ba9`` with the 1.0
design rebuilt (``make THREADS=4 synth-slice slice-route eco-slice
eco-designs``), and the scratch copy started from that routed slice, made by
a script kept out of the repository.

.. list-table:: The late change under both rules (flow figures)
   :header-rows: 1

   * - Run
     - Registers removed
     - Cells added, removed
     - Spares before, after
   * - 1.0 rule, 1.0 slice
     - 2
     - 17, 8
     - none
   * - 1.1 rule, 1.0 slice
     - 2
     - 17, 8, DEF equal byte for byte to the 1.0 rule's
     - none
   * - 1.0 rule, copy with spares
     - picked 4, two of them spare flops, and stopped on the first spare
     - no result
     - 10, no result
   * - 1.1 rule, copy with spares
     - 2
     - 17, 8, the same cells as on the 1.0 slice
     - 10, 10

On the 1.0 slice the generated exceptions hold exactly the eight names that
1.0's configuration listed. ``signoff run signoff/demap_slice_eco.toml --only
frozen`` reads them and passes with the figures of the 1.0 record:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 48 s
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 2 changes
   cells_added 17, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 50

On the copy with spares the change kept all ten (``eco_spare_cells 10``),
chain 14 kept the stitched spare (232 flops, against 231 in the frozen chain
list), and the census of the changed copy against its start passed. With one spare flop deleted
from the changed DEF it failed:

.. code-block:: text

   spare census: island parse, kind flop: 2 in the frozen layout, 1 in the changed one
   spare census: spare_parse_flop_0 is missing from the changed layout
   spare census: FAIL

``make eco-check-spares-fail`` (also part of ``make own-checks-fail``) adds
the same small island to both DEFs where they hold no spares, checks that the
census passes on that pair, and sees it fail with its own message on five
broken copies: a spare flop taken out, a NAND2 spare renamed as a NOR2, a
spare flop's clock pin on a net of its own, an island without its tie-low
cell, and no spares at all. A DEF read with a netlist that lacks its spares
was seen to fail once by hand (the copy with spares against the frozen
slice's netlist), and a spare flop with no clock net on a first try of the
copy, whose clock pins the script had left open.

Not run: a whole sign-off of the changed slice with the generated exceptions
(only the frozen item), CI, and the census on a layout whose spares come from
the flow's own spare placement, which was not in this tree yet.
``make eco-check-spares`` fails on the 1.0 layouts, which hold no spares, and
is not an item of ``make signoff`` until the layouts carry them. The scratch
copy's timing was not judged, since the change read the frozen slice's
parasitics, which lack the spare nets.
