Surviving mutants
=================

The changed design's mutant draws (``demap_slice_eco``, ``demap_top_eco``) leave eight
survivors. Four were called equivalent or unobservable, and four only keep a clock gate
open. ``make survivors`` takes each one as a patch on the changed design's sources
(``checks/survivors/*.patch``, written from the place and change in the draw's
``mutants.csv``) and checks the wording we had for it. These runs were made on a work
tree at ``a2b2e8f`` with the survivor checks not yet committed.

What was run
------------

For slice 7, 28 and 98 and top 97 the mutated slice is compared with the slice of the
design by the equivalence checker, sequentially, with ``rst_n`` low for the first two
clocks, registers free and not paired one to one, those that no reset sets under the
checker's default, ``scan_en`` held low, and the four SRAMs as boxes compared at their
pins. The checker takes only a netlist as candidate,
so the mutant comes as an open synthesis tool's gate translation of its RTL (``tools/`` names the tool). The design's own
translation is proved equal to its RTL first, in 6 s, which shows that the translation
and the job are sound. Top 97 sits in ``u_slice_6`` of the top, and it is checked here
on the slice alone.

Next to each proof the slice runs under random stimulus from reset for three seeds of
20,000 clocks (``checks/survivors/port_trace_tb.sv``). It drives short runs of
``sym_active`` (a third of them one clock long), mostly fill codewords, random reads
and pops, and prints every output in every clock. The mutant's trace is compared with
the design's.

The clock-gate mutants are synthesized by the project's synthesis rules and measured
by the idle power check's own script, runs and limit (idle at most 15% of full load at
TT), in two ways. The first takes the synthesized netlists unplaced, with no clock tree
and no wires, in the design and in the mutant alike. The second puts each mutant's idle
behaviour into a copy of the signed-off layout netlist and keeps the layout's database
and parasitics. Synthesis ties the D pin of the slice's ``gate_hold`` flop high for
slice 102 and 108 (their netlists are identical), top 101 loads that flop of
``u_slice_3`` with 1 whenever no start is pending, and top 106 holds the core gate's
enable high. The edits are exact for 102, 108 and 106, and hold for 101 wherever no
start is pending, which covers the idle windows. None adds a cell.

The runs and their wall times, at four threads or fewer:

.. code-block:: text

   make -j2 survivors-proofs                       # 14 min 41 s (slice 7, 28, 98 and the judge)
   make survivors-power THREADS=2                  # 11 min 20 s
   make survivors-power-layout THREADS=2 SURVIVOR_LAYOUT_BUILD=SIGNED_OFF/build
                                                   # 17 min 59 s (top), 40 s more for the slice
   make survivors-fail                             # 7 s

The control and top 97 were run before the others (12 min 4 s together). A first pass
(16 min 39 s) is not counted, because in the checker's mode chosen then, by its own
description, only the design is taken from the reset. Its results differed only for top 97, which showed a difference
at an SRAM's write enable there. The one-line reasons of the counted runs were taken
from their reports by hand, with the same command that the recipe now runs, after the
recipe gained that step. ``SURVIVOR_LAYOUT_BUILD`` pointed the
layout runs at the signed-off build, since this work tree has no layouts of its own.
``SIGNED_OFF`` stands for the checkout that holds that build. This record first gave
that checkout's absolute path on the build machine, which holds on no other machine, so
the line now names the folder relative to the checkout. In a checkout with layouts of
its own the default, ``build``, is the one to use.
``make survivors`` as one command was not run.

Proofs
------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Equivalence from reset
     - Port traces (3 x 20,000 clocks)
     - Result
   * - slice 7
     - ``pending`` lost from the read port's ``busy_next``
     - not equivalent, SRAM clock pin in frame 12 (6 s)
     - differ in every seed, first at clock 312 of seed 2 (``rd_valid``, ``rd_data``)
     - not equivalent at the slice's ports
   * - slice 28
     - ``pack_append`` reset to 1 instead of 0
     - no answer in the 900 s budget (833 s)
     - same
     - not proved
   * - slice 98
     - ``!in_active`` taken out of the clear of ``compact_append``, and so of
       ``compact_start``, which shares the condition in the draw's netlist
     - no answer in the 900 s budget (832 s)
     - same
     - not proved
   * - top 97 (on the slice)
     - ``pack_keep`` with no clear at all
     - no answer in the 900 s budget (683 s)
     - same
     - not proved

Slice 7 is not equivalent. When ``sym_active`` falls in the clock in which a start is
pending, the design's ``gate_hold`` takes ``pending`` and opens the root gate for one
more clock, which the mutant does not. That edge toggles ``read_slot`` in the
reassembly buffer, and nothing resets ``read_slot`` but ``rst_n``, so from then on the
two slices read in opposite slots. In seed 2 the mutant's ``rd_valid`` rises at clock
312, one clock before the design's, with a word on ``rd_data``. The wording that the
clock after the slice stops being active always clears ``pending`` is true, but it
misses that ``pending`` has held the gate open for that clock. Whether the gearbox's
fixed pop schedule hides the slot at the top's ports was not checked.

For the other three no proof was reached. Slice 98 and top 97 were also run once by
hand with a weaker claim, in which the registers that no reset sets may be chosen after
the reset, and the checker gave no answer within 600 s either (557 s each). What
follows is an argument from the RTL, not a proof.

* Slice 28. ``pack_append`` is 1 in every clock with ``in_active`` low, so the
  accumulator loads while the slice is idle and once more at the first active edge.
  The datapath's ``busy`` is registered as ``in_active & (in_sf_start | held)``, so it
  can be 1 only when ``sym_active_q`` was 1 in the clock before, and then ``gate_hold``
  is 1 in the same clock. The root gate therefore sees no change. ``fill`` clears in
  every idle clock, so the first append after the slice becomes active has
  ``pack_fill`` 0, ``low`` is 0 and the stale accumulator is masked out of ``word``,
  after which the accumulator is reloaded. ``pack_keep`` keeps its clear, so no word
  is written from the stale state.
* Slice 98 and top 97. A clear is lost in a stage whose input is cleared while
  ``in_active`` is low, so the stale value lasts one clock. As in 28, the root gate
  sees no change, since the compactor's busy reaches it only through the datapath's
  ``busy``, and ``pack_keep`` is not part of it. It reaches the packer's
  next stage only if ``in_active`` is high again in the very next clock, that is when
  ``sym_active`` is low for exactly one clock. Then the mutant appends (98) or keeps
  (97) a word that the design drops. At the slice's ports this would be a difference,
  which the traces did not reach. At the top it cannot happen.
  The slices' ``sym_active`` is a registered copy of the aligner's ``out_active``, which
  is ``cfg_enable & (locked_next | speculative_next)``. ``cfg_enable`` is a ``clk`` copy
  of a register on ``axi_aclk``, which is ``clk`` divided by two, so it stays low for
  at least two clocks, and after a miss or a lost lock ``active`` rises again only from
  Confirm with a second match, a superframe later. Gaps longer than one clock leave the
  stale value to the clear of the next stage. The top was not run through the checker.

Slice 7 and the read port contract
----------------------------------

The difference that slice 7 makes is the read slot's phase after such a stop,
which moves ``rd_valid`` and the word behind it by one clock. The read port
contract (plan, section Read port contract) fixes when the gearbox pops, at
least 8 clocks after ``rd_sf_start`` and then every 2 or 3 clocks, and asks
only that a word is waiting at each pop. The bench drives the top, where the
gearbox pops each slice on that schedule, so only the words at the pops reach
the ports and the clock in which ``rd_valid`` rises does not. A test that caught slice 7 would have to hold the read port to a timing
that the contract leaves free, so the mutant stays a survivor, now worded as
not equivalent. Its claim in ``claims.tsv`` is ``differs``, which the run
meets. The claims of 28, 98 and top 97 stay ``equivalent``, so ``make
survivors`` fails until a proof answers, and is not part of ``make signoff``
or CI.

Idle power
----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Measured
     - Synthesized, unplaced: idle share (design's)
     - Check
     - Layout: idle share (design's)
     - Check
   * - slice 102
     - ``u_slice_0``
     - 99.04% (0.01%)
     - caught
     - 45.30% (0.16%)
     - caught
   * - slice 108
     - ``u_slice_0``
     - 99.04% (0.01%)
     - caught
     - 45.30% (0.16%)
     - caught
   * - top 101
     - top, mutant in ``u_slice_3``
     - 13.50% (3.25%)
     - not caught
     - 8.04% (3.65%)
     - not caught
   * - top 106
     - top
     - 17.39% (3.25%)
     - caught
     - 9.35% (3.65%)
     - not caught

The synthesized netlists have no clock tree, so the root gate drives every clock pin of
the slice on one net. Full load comes out at 101.3 mW for a slice and 978.9 mW for the
top, against 16.2 mW and 167.6 mW on the layout, and the open gate weighs far more than
it does on silicon. The layout figures are the ones to go by. On the layout the design
itself gives 3.65% at the top (6.09 mW idle against 166.93 mW), where ``make
eco-check-power`` on ``44fb385`` recorded 3.56%, and 0.16% for the slice, exactly as
recorded. We have not found the cause of the 0.09 point at the top.

Slice 102 and 108 are caught by the slice's own idle check, since an open root gate
costs 7.36 mW against 16.24 mW of full load. Top 101 and 106 are listed as not caught.
At the top the same open gate in one slice adds 7.33 mW (101), and the open core gate
9.52 mW (106), to 6.09 mW of idle, which stays well inside 15% of 166.93 mW. The limit
would catch one open slice gate only at about 19 mW of added idle power.

Clock gates in idle
~~~~~~~~~~~~~~~~~~~

The plan (section Clock gating) keeps only the ungated flops clocked in idle. The idle
check now also holds the layouts to that: every root gate, the top's and each slice's,
must stay shut through both idle windows and open in the workload window, counted as
rising edges on the gate's output net in the same gate-level runs (``f87bd4e``). The
design passes at both levels (1 of 1 gates in the slice, 9 of 9 in the top, ``make
check-power`` for both levels on the working checkout's layouts of 1.1), and a copy of
the idle dump in which one gate opens for a single clock fails that test alone at both
levels (``make check-power-fail``). In the clone of the release run, brought to
``6262c4a`` with its build kept, ``make check-power`` and the late and metal-only
changes' power checks passed with every gate shut in idle for all five designs' levels
(slice levels 1 of 1, tops 9 of 9), and ``make check-flat-fail`` failed both bad inputs
as it must; the other parts of ``make own-checks-fail`` passed on the working checkout,
whose build lacks the whole sign-off outputs that the flat check's failure run needs.

The four clock-gate mutants were measured again with it, on a work tree at ``f87bd4e``,
the layout runs on the working checkout's 1.1 layouts:

.. code-block:: text

   make -j2 survivors-power survivors-power-layout THREADS=4 \
       SURVIVOR_SLICE_LEF=MAIN/build/eco/demap_slice/views/demap_slice.lef SURVIVOR_LAYOUT_BUILD=MAIN/build
                                                   # 652 s; MAIN is the working checkout

.. list-table::
   :header-rows: 1

   * - Mutant
     - Synthesized, unplaced: idle share (design's)
     - Check
     - Layout: idle share (design's)
     - Check
   * - slice 102
     - 99.04% (0.01%)
     - caught: over the limit, root gate open
     - 45.55% (0.16%)
     - caught: over the limit, root gate open
   * - slice 108
     - 99.04% (0.01%)
     - caught: over the limit, root gate open
     - 45.55% (0.16%)
     - caught: over the limit, root gate open
   * - top 101
     - 13.50% (3.25%)
     - caught: ``u_slice_3``'s root gate open
     - 8.06% (3.64%)
     - caught: ``u_slice_3``'s root gate open
   * - top 106
     - 17.39% (3.25%)
     - caught: over the limit, core gate open
     - 9.23% (3.64%)
     - caught: core gate open

So every clock-gate survivor of the draws is now caught by an own check, top 101 and
106 by the clock gate test alone. They stay survivors of the sign-off command's draws,
whose bench does not measure power. The layout shares differ from the table above by
up to 0.25 points because these runs take the layouts of 1.1.

Failure run
-----------

``make survivors-fail`` gives the check slice mutant 90 (``lost_now`` stuck at 1),
which the bench catches, claimed equivalent. The equivalence checker finds the
difference at ``sts_lost_word`` in frame 6, the traces differ at clock 1 of every seed,
and the run fails, as it must:

.. code-block:: text

   | slice_90 | demap_slice_eco 90 | equivalent | not equivalent | 5 | seed 1 at cycle 1 (sts_lost_word); ... | claim not met |
   survivors-fail: the check failed on a caught mutant claimed equivalent, as it must

Candidate from the project's synthesis
--------------------------------------

The candidate of each equivalence run was first the open synthesis tool's plain gate
translation, called straight from the check's make include. The project's tool rules
have the team's synthesis run every step it can serve, so we tried it here: each copy
is now synthesized by the levels' own recipe (``make synth-slice`` on the copy's RTL,
which keeps every register under its name and polarity), and that netlist is the
candidate. The runs below, ``make -j4 THREADS=2 survivors-proofs`` and ``make
THREADS=2 survivors-fail`` on the work tree based on ``73d6ba9``, give the same verdicts
as the translation did:

.. list-table::
   :header-rows: 1

   * - Copy
     - Gate translation (above)
     - Synthesized netlist
   * - design (control)
     - equivalent, 6 s
     - equivalent, 6 s
   * - slice 7
     - not equivalent, SRAM clock pin in frame 12 (6 s)
     - not equivalent, SRAM clock pin in frame 12 (5 s)
   * - slice 28, slice 98, top 97
     - no answer (833, 832 and 683 s)
     - no answer (842, 845 and 695 s)
   * - slice 90 (failure run)
     - not equivalent at ``sts_lost_word`` in frame 6, claim not met
     - the same

.. code-block:: text

   survivors: control, the design against its own translation: equivalent (6 s)
   survivors: 2 passed, 3 failed
   survivors-fail: the check failed on a caught mutant claimed equivalent, as it must

Note that the synthesized candidate is an optimized netlist, so a proof of a mutant now
also rests on the synthesis being correct for that copy. The control proves it for the
design's own RTL only.

Longer budget
-------------

To see whether the missing answers were only a matter of time, the three open
proofs were run again with four times the budget, on a work tree at ``4596c88``
(the changed design's sources as in release 1.1):

.. code-block:: text

   make -j3 survivors-proofs SURVIVORS="slice_28 slice_98 top_97" SURVIVOR_WALL_S=3600 SURVIVOR_THREADS=2

The control was again equivalent in 6 s. None of the three was answered:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Equivalence from reset, 3,600 s budget
     - Port traces (3 x 20,000 clocks)
   * - slice 28
     - no answer, 3,233 s
     - same
   * - slice 98
     - no answer, 3,364 s
     - same
   * - top 97 (on the slice)
     - no answer, 2,637 s
     - same

In each report the checker found no relation between the registers and left 775
registers of the design unknown. For slice 98 it names ``compact_append``,
``compact_start`` and ``group_append`` of the compactor as the suspects, which is
where the mutation lies. A longer budget is therefore not a way to close these
three. A proof would need the invariant of the arguments above (after a clock with
``in_active`` low the packer's fill and word count are 0) given to a checker that
takes one, which was not done. One point of the reading of slice 98 is sharper than
above: the stale ``compact_append`` after a one-clock gap meets a fill that the idle
clock has cleared, so it cannot complete a word; the stale ``compact_start`` that the
mutant also keeps would pass through ``pack_start`` and ``begin_pending`` to
``sf_begin``. Both still need the
one-clock gap, which the top does not make.

What stays open
---------------

``make survivors`` fails today, on slice 28, slice 98 and top 97, whose equivalence
stays unproved. Slice 7 passes only as a shown difference. The top was not run through
the checker for any mutant, and the arguments above for 98 and 97 rest on the reading
of the aligner and the register block, not on a run. The idle figures come from one
seed of the idle and workload runs. The clock-gate mutants are caught by the idle
check's clock gate test (section Clock gates in idle), not by the bench.

The top's side of the argument for slice 98 and top 97, that no slice's
``sym_active`` is ever low for exactly one clock between two active clocks, was
also tried with an open model checker, on a scratch harness of the aligner, one
column's distribution registers, the reset copies and the slice's port register,
with the other inputs free. It returned a counterexample of about 720 clocks that
the simulator's replay of the same witness did not reproduce, so it decided nothing.
It was not pursued, and the harness is not in the repository.

Release 1.1 draws
-----------------

The revision ties changed the top's RTL, so the top's mutant draw of
``demap_top`` changed with it. In the release run of 1.1 it leaves one new
survivor among the control mutants, top 95: the condition of
``if (pack_keep)`` held at 1 in the logic of ``word_index`` of
``u_slice_6``'s packer, so that ``word_index`` and ``word_half`` take
``pack_index`` and ``pack_half`` in every active clock. The late change's top
sets the same mutant aside. The slices' draws and the other survivors are as
listed above (and, for the frozen slice, as in the record Make signoff:
8, 28, 98, 103 and 109).

What follows is an argument from the RTL, not a proof, and no test was
written for it. ``word_valid`` is ``pack_keep`` of the clock before, so in
every clock in which ``word_valid`` is high the mutant's ``word_index`` equals
the design's. The reassembly buffer reads ``word_index`` into ``hold_index``
only on ``word_taken``, and into ``ram_address`` on each write turn, also
when no write is issued. The mutant can therefore change an SRAM's address
while its enable is low, which no port shows, so we expect top 95 to be
unobservable at the ports. The equivalence checker compares macro inputs, so
a proof at the slice would have to allow the address of a disabled SRAM to
differ. It stays a listed survivor.
