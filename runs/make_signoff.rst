Whole sign-off from a clean checkout
====================================

We cloned the repository into an empty folder, with ``build/`` an empty
folder of its own, and ran the layout stages of ``make signoff`` there at
commit ``c8f6d57`` (``make synth-slice`` through ``make eco`` in the order
that ``make signoff`` uses, 4 threads). Then ``make signoff`` ran in the
same clone at commit ``df1c3cf``. The commits in between touch the bench,
the own checks and the sign-off recipe, not a layout stage's inputs, so the
stages were found up to date by their content hashes. Only the late change's
source copy was made again, because its bench patch had changed.

The rebuilt layouts equal the ones that were signed off before. The routed
DEFs, netlists and timing views of both levels and of the late change have
the same checksums, dates left out. The GDS files differ only where they hold
dates, and each was judged again by the sign-off runs below.

Result
------

``make signoff`` on ``df1c3cf`` took 82 min 49 s. The four sign-off runs ran
in two lanes beside the own checks, each top run after its slice's.

.. code-block:: text

   SIGNOFF PASS demap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS demap_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check-flat                   PASS in 26 s
   check-flat-eco               PASS in 25 s
   signoff: 20 items, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (FF)
     - Power (TT)
     - Mutants, all / control
   * - ``demap_slice``
     - +37.8 ps
     - +6.9 ps
     - 40.82 mW
     - 93% / 85%
   * - ``demap_slice_eco``
     - +37.8 ps
     - +6.9 ps
     - 40.83 mW
     - 93% / 85%
   * - ``demap_top``
     - +20.5 ps
     - +7.1 ps
     - 363.20 mW
     - 100% / 85%
   * - ``demap_top_eco``
     - +20.5 ps
     - +7.1 ps
     - 363.21 mW
     - 100% / 85%

Flat timing gave +3.0 ps of setup (SS, func) and +6.9 ps of hold (FF) on the
frozen design, and +2.7 ps and +6.9 ps on the changed one. The scan flush
passed 16 chains in the slice and 156 at the top on both designs, the reset
check passed, and idle power was 0.16% of full load in the slice and 3.56% at
the top. The floorplan check and the cell count passed.

The figures equal the recorded ones in ``runs/signoff.csv`` (the record check
passed in every run), so the run was not recorded again.

Mutants
-------

The bench now catches three mutants that survived before. After the late
change the ``parse_errors`` run gives slice 0 two superframes in a row with a
no-match error in payload cycle 1, after one with data in the same half. A
half's written count that was never cleared (slice mutant 101) or a write on
every write turn (top mutant 93) then sends stale words where the
specification wants zeros. The ``relock`` run ends with 16 losses of frame
with parse errors in the last 16 payload cycles before each loss, where a
slice whose gate closed with its error still pending counted the error 899
times (top mutant 99).

These survive, and no test at the ports can catch them. The numbers are those
of the changed design's draws; the frozen slice's draw numbers the same
mutants 8, 28, 98, 103 and 109. Slice 102 and 108 and top 101 and 106 only
keep a clock gate open. While a slice is active its gate is held open anyway,
so they show only as gated edges (2,954 in the ``idle`` run of slice 0
against 1,145). Slice 7 (a read port's pending term lost) is equivalent,
because the clock after the demapper stops being active always clears it. Slice 28 and 98 and top 97 drop
the reset term of a packer or compactor register, whose stale value is
reloaded from cleared stages in the clock before the slice becomes active
again.

Release bars
------------

``make signoff`` does not use ``--release``. We ran each configuration with
``--release`` on its own, with the layouts above, and every run passed:

.. code-block:: text

   SIGNOFF PASS demap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS demap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``demap_slice`` run was on ``bb15713``, the ``demap_slice_eco`` and
``demap_top`` runs on ``2358ba2`` and the ``demap_top_eco`` run on
``2295aba``. These commits change only the own checks and the records.

The own checks' failure runs are not part of ``make signoff``.
``make own-checks-fail`` on ``2358ba2`` failed every broken input as it must.
