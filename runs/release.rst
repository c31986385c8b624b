Release 1.0
===========

Version 1.0 is commit ``08ca823``, tagged ``v1.0``. We cloned it into an
empty folder, with no ``build/`` at all, on a machine whose cache held no
earlier build, and ran, with nothing else on the machine,

.. code-block:: text

   make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=5

which synthesized both levels, laid them out to GDS at 4 threads, made the
late change on the routed slice, and then ran the sign-off command with the
release bars on all four configurations beside the own checks. The layout
stages, the late change included, took 3 min 31 s (07:52:53 to 07:56:24);
the whole command took 77 min 3 s and ended with exit status 0.

An earlier attempt on the same commit, in the session before, lost its
``demap_top_eco`` run to the machine's out-of-memory killer (the sign-off
command's process at 12.8 GB) while CI ran beside the two top runs, and its
rerun was ended by a restart of the machine. That attempt is not counted.
In this run CI ran beside it only during the layout stages and the slice
runs, and the kernel log shows no process killed for memory.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS demap_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check-scan, check-reset, check-power   PASS at both levels, frozen and changed (12 items)
   slice-check-floorplan                  PASS
   count-cells                            PASS
   check-flat                             PASS in 22 s
   check-flat-eco                         PASS in 22 s
   signoff: 20 items, 0 failed

The four sign-off runs took 912 s (slice), 929 s (changed slice), 3,436 s
(top) and 3,346 s (top on the changed slice); at the top, the IR and routing
checks end last. The ``record`` item passed in each run (23 of 23 figures
against ``runs/signoff.csv``) and ``goals`` held both outlines.

The sign-off command found no lock folder beside the clone, so its lock item
was not applicable there. In the working checkout, whose ``signoff/`` is the
same as ``08ca823``'s, ``signoff run --only lock`` passed in all four
configurations on the same day.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_slice``
     - ``demap_slice_eco``
     - ``demap_top``
     - ``demap_top_eco``
   * - Setup, SS (ps)
     - +37.8
     - +37.8
     - +48.7
     - +48.7
   * - Hold, FF (ps)
     - +6.9
     - +6.9
     - +9.5
     - +9.5
   * - Power, TT (mW)
     - 40.824
     - 40.825
     - 362.47
     - 362.48
   * - Static IR drop, VDD / VSS
     - 0.47% / 0.38%
     - 0.47% / 0.38%
     - 1.31% / 1.20%
     - 1.31% / 1.20%
   * - Cell area (um2)
     - 3,539.1
     - 3,539.4
     - 5,080.4
     - 5,080.4
   * - Cells at synthesis
     - 23,135
     - 23,320
     - 17,978
     - 17,978
   * - Idle against full load (own check)
     - 0.16%
     - 0.16%
     - 3.65%
     - 3.65%

Flat timing, frozen design: setup +2.8 ps (SS) and hold +3.2 ps (FF) in
``func``; in ``shift`` setup +5,340.1 ps (SS), hold +3.2 ps (FF). Changed
design: setup +2.5 ps, hold +3.3 ps. The scan flush passed 156 chains of 185
to 251 flops at the top, and the slice's floorplan check read 54.07%
starting utilization and 16 chains of 231 or 232. Neither level has an SLVT
cell at synthesis.

These figures equal those of ``make signoff SIGNOFF_RUN_ARGS=--record`` on
``0eb1292``, which the README and ``runs/signoff.csv`` give. The commits in
between add the survivor check and records, and change a comment in the
top's settings; no layout stage's input changed in content.

Own checks on broken inputs, hand-off and CI
--------------------------------------------

``make own-checks-fail`` in the same clone after the run failed every one
of its 61 broken inputs as it must (scan flush 14 and 31 copies and four
runs without a copy, reset 2, idle power 4, flat timing 2, floorplan 2,
cell count 2) and exited 0, ending at 09:47.

``make handoff`` then collected 40 files in ``build/handoff`` from
``08ca823``; the written SDC of each level and mode gave the same worst
slacks as the project's own, read alone, and the command exited 0.

CI (``.ci/run`` with ``HOME`` unset, on a fresh clone of ``08ca823``) passed
13 steps, 0 failed, in 20 min 9 s. It ran beside the layout stages and the
slice runs of the release run above.
