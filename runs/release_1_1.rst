Release 1.1
===========

Release: ``4596c88``
--------------------

Release 1.1 is commit ``4596c88``, tagged ``v1.1``. Its design, scripts,
configurations and records of figures are those of the second candidate
(``903c813``) with the figures recorded after that run (``9e1ac99``); the
commits between them change only records, the README, the integration notes,
the layout picture and, in ``9e1ac99``, ``runs/signoff.csv``.

We cloned ``4596c88`` into a fresh folder beside the working checkout, so that
the sign-off command finds the lock, with ``build/`` linked to an empty
folder, and ran

.. code-block:: text

   make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=4

from 04:24:11. The layout stages of both levels ended at about 04:31, the
slice runs at 04:50, the two top runs at 06:02, and the metal-only change's
run at 07:19:44, after which its flat timing check ran; the command ended at
07:25:44, after 181 min 33 s (29 items, 0 failed). For its first hour three
equivalence runs of two threads each ran beside it on the same machine
(record Surviving mutants, section Longer budget), and CI for 18 minutes
during the metal-only run, so the time is longer than the second
candidate's 169 min 40 s for the same work.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS demap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   check-flat, check-flat-eco, check-flat-metal           PASS (351 s, 347 s, 350 s)
   check-scan, check-reset, check-power                   PASS on all five designs' levels
   check-revision (0x01 and 0x02), spare census of both changes, slice-check-floorplan, count-cells   PASS
   signoff: 29 items, 0 failed

Every configuration ran with the release bars (``"release": true`` in each
report), and the ``lock`` item passed in all five, judged in this run against
the lock beside the clone. The ``record`` item passed in all five against
``runs/signoff.csv`` as committed. The sign-off runs took 1,158 s (slice),
1,208 s (changed slice), 4,301 s (top), 4,313 s (top on the changed slice)
and 4,618 s (metal-only change).

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that the README gives equals this run's to the digit shown: the
layouts came out the same as the second candidate's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_slice``
     - ``demap_slice_eco``
     - ``demap_top``
     - ``demap_top_eco``
     - ``demap_top_metal``
   * - Setup, SS (ps)
     - +40.6
     - +40.6
     - +35.6
     - +35.6
     - +35.3
   * - Hold, FF (ps)
     - +6.2
     - +6.2
     - +9.9
     - +9.9
     - +9.8
   * - Power, TT (mW)
     - 40.894
     - 40.895
     - 362.87
     - 362.87
     - 362.87
   * - Static IR drop
     - 0.59%
     - 0.59%
     - 1.41%
     - 1.41%
     - 1.41%
   * - Cell area (um2)
     - 3,589.0
     - 3,589.2
     - 5,182.7
     - 5,182.7
     - 5,182.7
   * - Cells at synthesis
     - 23,135
     - 23,320
     - 17,993
     - 17,993
     - 17,953
   * - Cells added, removed, moved
     -
     - 17, 8, 0
     -
     -
     - 0, 0, 0 (none resized; 25 nets rerouted)
   * - Mutants caught (all, control)
     - 93.3%, 85%
     - 93.3%, 85%
     - 100%, 80%
     - 100%, 85%
     - 100%, 80%
   * - Idle against full load (own check)
     - 0.16%
     - 0.16%
     - 3.64%
     - 3.64%
     - 3.64%

The mutant draws left the same survivors as the second candidate's (slice 8,
28, 98, 103, 109; changed slice 7, 28, 98, 102, 108; tops 95, 97, 101, 106,
with 95 set aside in the top on the changed slice), as listed in the record
Surviving mutants. Flat timing, in OpenSTA: setup +38.2 ps (SS) and hold +6.2
ps (FF) in ``func``, setup +5,394.8 ps and hold +9.9 ps in ``shift``; the
late change's +37.8 and +6.2 ps; the metal-only change's +38.4 and +6.2 ps
(``shift`` +5,394.8 and +9.8 ps). The scan flush passed 156 chains of 191 to
271 flops at the top of each design, the slice's floorplan check read 54.07%
starting utilization with 16 chains of 231 to 245 flops, ``ID`` traced to the
revision ties gave ``0x01`` and ``0x02``, and the spare census passed for both
changes (332 spares in 2 islands, 478 in 3). The metal-only stage's own
summary: 9 spares used, setup +10.3 ps at SS and hold +11.7 ps at FF over the
whole top in the router's timer, +492.6 ps of setup at SS and +95.2 ps of
hold at FF through the new ``STATUS.SHORT`` term, 0 route DRC markers and 0 electrical violations.

Own checks on broken inputs and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-fail`` in the release clone after the run failed every
broken input as it must (scan flush 14 and 31 copies and four runs without a
copy, reset 2, idle power 4, flat timing 2, floorplan 2, cell count 2, ID
ties 2, spare census 6) and exited 0 in 25 min 14 s. ``make handoff`` there
then collected 52 files in ``build/handoff`` from ``4596c88`` in 12 min 55 s,
the metal-only change's folder among them; every written SDC gave the same
worst slacks as the project's own, and the views check of the top passed.

CI
~~

CI (``.ci/run`` with ``HOME`` empty, on a fresh clone of ``4596c88``) passed
15 steps, 0 failed, in 1,114 s (18 min 34 s), beside the metal-only run.

Second candidate: ``903c813``
-----------------------------

Between the first candidate and this one: the ``regs`` spare island moved
into the corridor beside the register block (``6624ccf``), the metal-only
stage reads its own electrical report (``0521f97``), the top's hold ECO
treats the clk inputs against the flat reference (``ac0e5d1``), the spare
census holds each spare's cell to its kind (``141a416``), and flat timing
runs in OpenSTA (``9a12ad8``, ``903c813``; the page Tools, section Steps,
says why).

We cloned ``903c813`` into a fresh folder beside the working checkout, so
that the sign-off command finds the lock, with ``build/`` linked to an empty
folder, and ran

.. code-block:: text

   make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=4

from 00:20:35. The layout stages ended at about 00:28, the slice runs at
about 00:45, the two top runs at 01:57 and 01:59, and the metal-only
change's run at about 03:06, after which its flat timing check ran; the command
ended at 03:10:15, after 169 min 40 s (29 items, 3 failed).

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS demap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL demap_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail cell_area_um2: 5182.7, recorded as 5080.4 (within 102)
   SIGNOFF FAIL demap_top_eco (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail cell_area_um2: 5182.7, recorded as 5080.4 (within 102)
   SIGNOFF FAIL demap_top_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
           error run: runs/signoff.csv has no row for demap_top_metal: run once with --record, and commit it
   check-flat, check-flat-eco, metal-check-flat           PASS (313 s, 311 s, 324 s)
   check-scan, check-reset, check-power                   PASS on all five designs' levels
   check-revision (0x01 and 0x02), spare census of both changes, slice-check-floorplan, count-cells   PASS

The sign-off runs took 976 s (slice), 1,007 s (changed slice), 4,310 s (top)
and 4,429 s (top on the changed slice), the two tops side by side.

So this run did not give five SIGNOFF PASS verdicts either, and 1.1 is not
tagged. Every check of every configuration passed but one: the record item,
which holds a run's main figures within 2% of ``runs/signoff.csv``. That file
still held release 1.0's figures for the tops, and the top's cell area is
now 102.2 um² (2.01%) above 1.0's, against a band of 102 um²: 58.8 um² of
spares, 17.7 um² of the clk inputs' 301 extra hold cells (the flow's area
with and without the treatment, record Top hold repair), and the rest
from repair after the clock tree, which the island's move changed. The
file had no row at all for ``demap_top_metal``, and that configuration's
record item fails on a missing row whatever its figures (seen in a run of
``--only size,record``). After this run the figures were recorded as the
sign-off command's help says, with ``--record`` and an ``--out`` of their own
in the working checkout, whose layouts equal the release run's (the same cell
area to the hundredth): the ``placement`` figures of ``demap_top`` and
``demap_top_eco``, and all 21 figures of ``demap_top_metal``. The next
``make signoff --release`` from a clean checkout is the one that can give
five SIGNOFF PASS verdicts; it takes about three hours and was not started
before this record was written.

The record runs: ``--only placement --record`` of ``demap_top`` and
``demap_top_eco`` renewed the three placement figures (cell area 5,182.65
um²); the tops' other recorded figures are still 1.0's and lie within their
bands (setup slack 35.6 against 48.7 ps, inside 2% of the period, 18.2 ps).
For ``demap_top_metal`` a run of bench, size, placement, routing, parasitics,
slack, constrained, exceptions and power with ``--record`` wrote 20 figures;
its power item could not use the changed slice's power in the working
checkout, which had no whole sign-off run of that slice, and gave 35.7 mW. The
power figure was therefore recorded by ``--only power --record`` in the
release clone, where the slice's report of the release run lies (362.874 mW),
and that row replaced the wrong one. All 21 rows of ``demap_top_metal`` equal
the release run's figures. With the new file, runs of ``--only size,placement,record``
on the release clone's layouts passed the record item for ``demap_top`` and
``demap_top_metal`` (5 of 5 items each); the whole record item over every
figure was not run again.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_slice``
     - ``demap_slice_eco``
     - ``demap_top``
     - ``demap_top_eco``
     - ``demap_top_metal``
   * - Setup, SS (ps)
     - +40.6
     - +40.6
     - +35.6
     - +35.6
     - +35.3
   * - Hold, FF (ps)
     - +6.2
     - +6.2
     - +9.9
     - +9.9
     - +9.8
   * - Power, TT (mW)
     - 40.894
     - 40.895
     - 362.87
     - 362.87
     - 362.87
   * - Static IR drop
     - 0.59%
     - 0.59%
     - 1.41%
     - 1.41%
     - 1.41%
   * - Cell area (um2)
     - 3,589.0
     - 3,589.2
     - 5,182.7
     - 5,182.7
     - 5,182.7
   * - Cells at synthesis
     - 23,135
     - 23,320
     - 17,993
     - 17,993
     - 17,953
   * - Cells added, removed, moved
     -
     - 17, 8, 0
     -
     -
     - 0, 0, 0 (none resized; 25 nets rerouted)
   * - Mutants caught (all, control)
     - 93.3%, 85%
     - 93.3%, 85%
     - 100%, 80%
     - 100%, 85%
     - 100%, 80%
   * - Idle against full load (own check)
     - 0.16%
     - 0.16%
     - 3.64%
     - 3.64%
     - 3.64%

Flat timing, in OpenSTA: setup +38.2 ps (SS) and hold +6.2 ps (FF) in
``func``, setup +5,394.8 ps and hold +9.9 ps in ``shift``; the late change's
+37.8 and +6.2 ps; the metal-only change's +38.4 and +6.2 ps (``shift`` +5,394.8 and +9.8 ps). The worst flat hold
lies inside the slices (a scan shift between two ``held_sign`` registers, the
slice's own +6.2 ps). The same inputs in the router's own timer, which the check used
up to the first candidate, read setup -2.7 ps at SS on the aligner's path from
``chunk_count[0][1]`` to ``match`` and hold +6.1 ps at FF (a run of the check
on the working checkout's sign-off outputs of the same layouts); the page
Tools (section Steps) gives the reason for the change of timer. The scan flush passed
156 chains of 191 to 271 flops at the top of each design, the slice's
floorplan check read 54.07% starting utilization with 16 chains of 231 to 245
flops, ``ID`` traced to the revision ties gives ``0x01`` in the top's layout
netlist and ``0x02`` in the changed top's, and the spare census passed for
both changes (332 spares in 2 islands, 478 in 3). Neither level has an SLVT
cell at synthesis.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

Every item of ``demap_top_metal`` but the record passed, among them
``frozen`` (base layers, pins, pin order and outline kept; 0 cells added,
removed, resized or moved, 25 nets rerouted), ``electrical`` (13 of 13, where
the first candidate failed two), ``equiv`` with the patched RTL, ``bench``
with the new runs, ``crossings``, ``clocks``, ``slack`` at every corner and
mode, ``drc``, ``lvs`` and ``mutants`` (survivors 95, 97, 101 and 106 of the
control draw, as listed in the record Surviving mutants). The stage's own
figures are in the record Metal-only change: 9 spares of ``regs``, 176 um of
new wire, +95.2 ps of hold at FF and +492.6 ps of setup at SS through the new
``STATUS.SHORT`` term. The own checks of the changed top passed: scan flush,
four-state reset, idle power (3.64%), ``ID`` (``REVISION PASS 0x02``), the
spare census against the routed top, and flat timing.

Own checks on broken inputs, hand-off and CI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-fail`` in the release clone after the run failed every
broken input as it must (scan flush 14 and 31 copies and four runs without a
copy, reset 2, idle power 4, flat timing 2 in OpenSTA, floorplan 2, cell count
2, ID ties 2, spare census 6, the sixth a NAND2 spare with a NOR2 cell) and
exited 0 in 26 min 30 s. ``make handoff`` there collected 52 files in
``build/handoff`` from ``903c813`` in 14 min 2 s, the metal-only change's
folder among them, and every written SDC gave the same worst slacks as the
project's own.

CI (``.ci/run`` with ``HOME`` unset, on a fresh clone of ``a5bd2a5``, whose
code equals ``903c813``) passed 15 steps, 0 failed, in 18 min 43 s, beside the
run's metal-only sign-off.

First candidate: ``2096dfb``
----------------------------
The release candidate for 1.1 is commit ``2096dfb``. We cloned it into a fresh folder beside
the working checkout, so that the sign-off command finds the lock as it does
there, with ``build/`` linked to an empty folder, and ran, with CI and the own
checks' failure runs beside it only during its layout stages and slice runs,

.. code-block:: text

   make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=4

which synthesized both levels, laid them out to GDS with their spares at 4
threads, made the late change on the routed slice and the metal-only change
on the routed top, and ran the sign-off command with the release bars on all
five configurations beside the own checks. It started at 20:12:39. The
layout stages, the late change and the metal-only change included, ended at
about 20:20, the slice runs at about 20:31 and the two top runs at about
21:49, when the metal-only change's run started alone.

The metal-only change's run failed its electrical check, so release 1.1 as
planned, with five SIGNOFF PASS verdicts, is not reached, the metal-only
change stayed out of it, and no tag ``v1.1`` was made. That run was not
followed to its verdict line; its items up to then were all PASS but
``electrical``.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS demap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   demap_top_metal: FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst spare_regs_and2_0/A 0.4512 ns (at most 0.32), _29371_/B2 0.4462 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over (the same pins)
   check-scan, check-reset, check-power     PASS on all five designs' levels
   check-flat, check-flat-eco               PASS (24 s, 26 s)
   check-revision (0x01 and 0x02), spare census of both changes, slice-check-floorplan, count-cells   PASS

The sign-off runs took 1,088 s (slice), 1,084 s (changed slice), 4,001 s
(top) and 4,073 s (top on the changed slice), the two tops side by side. In
``demap_top_metal`` every other item seen passed: lock, size, structure,
design, frozen (cells added, removed, resized and moved all 0), crossings,
equiv, rtl, bench, coverage, mutants (survivors 95, 97, 101 and 106 of the
control draw), slack, corners, placement, macros, sdc and ir among them.

The slew misses lie on two nets that the change taps: the ``ALARM_MASK``
read decode ``_18101_`` (five pins at 0.446 to 0.451 ns, the new load being
``spare_regs_and2_0/A``) and the mask's hold term ``_18396_`` (four pins at
0.361 to 0.367 ns, the new load ``spare_regs_ao22_0/B2``). Both are driven by
small cells of the register block, which now also drive the wire to the
``regs`` island in the south strip, 130 um away. The stage cannot repair this, since it may add
or size no cell, and it checked setup and hold but not slew. A next try must
take those taps from stronger drivers, buffer them with an island's spare
buffer placed near the driver, or hold the island nearer the register block.

The lock item was judged in every configuration (it passed), since the lock
lies beside the checkout.

A first attempt
~~~~~~~~~~~~~~~

The same command on ``e83e3f4`` ran the three tops side by side. The
metal-only change's run was killed by the machine's out-of-memory killer
(its process at 15 GB, 46 GB of 47 in use) after its frozen, structure,
crossings, equivalence, bench, coverage and placement items had passed, and
the flat timing check stopped on the spare cells' open outputs, which have no
net (``invalid command name ""``), at both levels. The other four
configurations gave SIGNOFF PASS (``demap_top`` 30 passed, in 4,036 s), and
every other own check passed: 29 items, 4 failed. Two commits followed: the
metal run now waits for the late change's top (``f3a0bb8``), and the flat
check counts a driver with no net as one with no load (``2096dfb``). With
that fix, flat timing on the attempt's sign-off outputs gave the figures
below. That attempt is not counted.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_slice``
     - ``demap_slice_eco``
     - ``demap_top``
     - ``demap_top_eco``
     - ``demap_top_metal``
   * - Setup, SS (ps)
     - +40.6
     - +40.6
     - +57.6
     - +57.6
     - passed (slack item)
   * - Hold, FF (ps)
     - +6.2
     - +6.2
     - +8.3
     - +8.3
     - passed (slack item)
   * - Power, TT (mW)
     - 40.894
     - 40.895
     - 362.22
     - 362.23
     - not read
   * - Static IR drop
     - 0.59%
     - 0.59%
     - 1.36%
     - 1.36%
     - passed
   * - Cell area (um2)
     - 3,589.0
     - 3,589.2
     - 5,034.7
     - 5,034.7
     - 5,034.7 (flow)
   * - Cells at synthesis
     - 23,135
     - 23,320
     - 17,993
     - 17,993
     - not read
   * - Cells added, removed, moved
     -
     - 17, 8, 0
     -
     -
     - 0, 0, 0
   * - Mutants caught
     - 93.3%
     - 93.3%
     - 100%
     - 100%
     - passed
   * - Idle against full load (own check)
     - 0.16%
     - 0.16%
     - 3.53%
     - 3.53%
     - 3.53%

Flat timing of the frozen design: setup +23.0 ps (SS) and hold +2.6 ps (FF)
in ``func``, setup +5,405.5 ps and hold +2.6 ps in ``shift``; the late
change's +23.3 and +2.9 ps; the metal-only change was not judged by flat timing in this run, since its sign-off had not ended. The scan flush passed 156 chains of 191
to 271 flops at the top of each design, and the slice's floorplan check read
54.07% starting utilization. ``ID`` traced to the revision ties gives
``0x01`` in the top's layout netlist and ``0x02`` in the changed top's, and
the spare census passed for the late change (332 spares in 2 islands) and the
metal-only change (478 in 3). Neither level has an SLVT cell at synthesis.

These figures equal those of the first attempt on ``e83e3f4`` and those in
the README.

Own checks on broken inputs, hand-off and CI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-fail`` on the first attempt's layouts, with the working
tree's files equal to ``2096dfb`` in content (the flat check and
``signoff/signoff.mk`` copied in), failed every broken input as it must
(scan flush 14 and 31 copies and four runs without a copy, reset 2, idle
power 4, flat timing 2, floorplan 2, cell count 2, ID ties 2, spare census 5)
and exited 0 in 18 min 58 s.

``make handoff`` in the release clone after the sign-off runs collected 52
files in ``build/handoff`` from ``2096dfb``, the metal-only change's folder
among them. The written SDC of each design and mode (ten in all) gave the same
worst slacks as the project's own, read alone, and the command exited 0 in
13 min 12 s, beside the metal-only change's sign-off run. The metal folder
holds the change that failed its sign-off and is not part of a release.

CI (``.ci/run`` with ``HOME`` unset, on a fresh clone of ``2096dfb``) passed
15 steps, 0 failed, in 19 min 40 s, beside the layout stages and the slice
runs above.
