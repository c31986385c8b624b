Spare cells
===========

The run
-------

The figures come from an uncommitted work tree on top of ``73d6ba9`` with the
spare islands of the plan (section Spare cells), built from an empty
``build/`` with::

    make THREADS=4 synth-slice slice-finish synth-top top-finish
    make slice-check-floorplan
    make check-scan CHECK_LEVEL=demap_slice
    make check-scan CHECK_LEVEL=demap_top
    make equiv-slice

and the sign-off command's slack and electrical checks alone on both levels
(``signoff run signoff/demap_<level>.toml --only slack,electrical`` with an
``--out`` of their own). The layout was then built once more on the final
files, whose changes since were in comments only. It gave the same figures,
the same routed slice netlist (``make equiv-slice`` found its input
unchanged) and the same pins, and the floorplan check and both scan flushes
passed on it again. The sign-off checks were not repeated on that build. The
figures will be made again after integration.

The 1.0 figures are the flow's own reports from the reference build of
release 1.0 (layout scripts as on ``08ca823``) and the sign-off figures in
the README. Slack is the flow's, on extracted wires, at the slice's route
stage and the top's hold ECO stage.

Results
-------

================================  ===================  ===================  ===================  ===================
Figure                            Slice 1.0            Slice 1.1            Top 1.0              Top 1.1
================================  ===================  ===================  ===================  ===================
Cells (flow, last stage)          26,186               26,563               36,522               37,338
Spare cells                       0                    332                  0                    478
Cell area, um²                    3,539.1              3,589.0              5,080.4              5,178.7
Spare area, um² (share)           0                    42.0 (1.2%)          0                    58.8 (1.1%)
Setup, SS (flow)                  +30.9 ps             +32.6 ps             +18.9 ps             +14.2 ps
Hold, SS (flow)                   +27.5 ps             +26.8 ps             +33.4 ps             +35.4 ps
Setup, FF (flow)                  +318.8 ps            +329.5 ps            +202.6 ps            +216.4 ps
Hold, FF (flow)                   +7.0 ps              +6.2 ps              +11.2 ps             +10.6 ps
Setup, SS (sign-off)              +37.8 ps             +40.6 ps             +48.7 ps             +54.5 ps
Hold, FF (sign-off)               +6.9 ps              +6.2 ps              +9.5 ps              +8.7 ps
Hold cells (tree, route, ECO)     763, 542             784, 619             3,146, 564, 100      2,980, 431, 136
Chains                            16 of 231 or 232     16 of 231 to 245     28, longest 251      28, longest 271
Chains at the top's ports         as at the top        as at the top        156 of 185 to 251    156 of 186 to 271
================================  ===================  ===================  ===================  ===================

The spares by island and kind are those of the plan's tables: ``parse``
and ``status`` 166 cells and 21.0 um² each, ``regs`` 146 and 16.7 um², ``cfg`` and
``core`` 166 and 21.0 um² each. Each stage's DEF and netlist holds every
spare (counted by name):

=====  =====  ===  =====  ===
Level  place  cts  route  eco
=====  =====  ===  =====  ===
Slice  332    332  332    \
Top    478    478  478    478
=====  =====  ===  =====  ===

In the last netlists every spare gate has each input on its island's
tie-low net and its output open, every spare flop has ``D`` on the tie-low
net and ``CLK``, ``SI``, ``SE`` and ``QN`` connected, and every spare keeps
its kit cell. The pins of both levels are where release 1.0 put them (all
2,737 top pins and 762 slice pins compared in the placed DEFs).

The floorplan check passes with the starting utilization of 1.0 (54.07%) and
16 chains of 3,739 flops, 231 to 245 long. The scan flush passes on all 16
slice chains and on all 156 chains through the top's ports (36,855 flops).
Both checks still fail on every broken input (``make
slice-check-floorplan-fail``, ``make check-scan-fail`` at both levels).
Equivalence of the routed slice with the RTL holds with the spare flops in
it (``make equiv-slice``).

The sign-off command's slack and electrical checks pass at both levels
(slice ``setup_slack_ns=0.040608 hold_slack_ns=0.006153``, top
``setup_slack_ns=0.054516 hold_slack_ns=0.008712``, the top on the slice's
views), so the tie nets of about 300 pins break no limit. Hold at FF reads
0.7 ps (slice) and 0.8 ps (top) below 1.0 at sign-off. The slice's worst hold
path is a scan shift between two ``held_sign`` registers at the north edge,
30 um from the nearest island, and the top's an input path from
``s_axi_wdata[21]`` to its register in the south strip, 110 um from
``regs``. In 1.0 the top's worst was also a port path (``scan_in[134]``).

Cause and fix
-------------

The first runs restitched every chain with the spare flops among the others.
The top's own chains then ended elsewhere, and their 52 scan pins moved by up
to 34 um and changed their order along the south edge. Spare flops now join
the chains after the cut, between two neighbours and never at an end, and the
top's own scan pins are set from a table of their 1.0 places. The slice's
chains then kept their 1.0 ends, and the top's pins matched 1.0.

In that run the ``regs`` island's centre fell on slice 4, and legalization
spread its cells 30 um along the corridor's south edge. The cluster now moves
clear of every block by its own size before legalization, 45 um north, and
stays an 11 by 6 um block. A pattern that was to leave the gearbox's landing
registers out of the ``core`` centre did not match, because the list reading
takes its backslash, and that centre was dominated by 2,048 data registers.

With the ``parse`` island at the carry's centre, the slice's setup at SS
came out at +26.9, +21.1 and +22.6 ps in three runs, against +30.9 ps in 1.0.
Global route before repair read the same as 1.0 (+18.3 against +17.2 ps). The
loss came in the repair, and the worst paths after it ran from
``carried_amp`` to the compactor's ``group_data_q``, several of them beside
or under the island (x 30 to 40 um, y 59 to 67 um). The island sat in the
middle of the band of carry-to-compactor paths that sets the slice's clock.
Moved 22 um east, where no critical register lies, the slice reads +32.6 ps.

The top's setup came out 4.7 ps below 1.0, on a slice's ``scan_out`` through
the top to its port (``u_slice_1/scan_out[10]`` to ``scan_out[26]``), far
from every island. The slice's arc to that pin is 8 ps faster than in
1.0, and the clock comes 19 ps later at both ends of the path, so the time
goes into the top's repeaters on that net (189 ps against 150). To tell the top's own spares from the changed slice, the top
was built once more with its spares on the 1.0 slice views
(``TOP_SLICE_VIEWS`` pointed at them, its own ``TOP_BUILD``): setup
+20.7 ps, hold at FF +11.4 ps, 570 cells and 77.9 um² over 1.0, 478 and
58.8 um² of them spares. The top's spares therefore cost no slack and about
19 um² of other cells. The rest of the difference comes from the new slice's
views, whose tree the top's builder balances anew. Its repair aims at a
10 ps setup margin, and +14.2 ps is above it.

The top's hold census (``flow/top/hold_census.tcl``) stopped on a spare hold
cell, whose output has no net. It now passes spares over.

After integration
-----------------

Integrated with the revision ties, the late change's rule and the metal-only
change, both levels were built again from an empty ``build/`` by ``make
signoff SIGNOFF_RUN_ARGS=--release`` on ``e83e3f4``. The top's pins then had
to be held at their 1.0 places by a table (``flow/top/pins.tsv``), since the
tie cells changed the netlist and the pin placer's answer with it, and two
pins met at one place in global routing. The slice's layout is as in the work
tree above. The top's figures moved with its new netlist:

=======================  ============  ============  ============
Figure                   Top 1.0       Top, work     Top 1.1
                                       tree          (release run)
=======================  ============  ============  ============
Setup, SS (sign-off)     +48.7 ps      +54.5 ps      +57.6 ps
Hold, FF (sign-off)      +9.5 ps       +8.7 ps       +8.3 ps
Cell area, um²           5,080.4       5,178.7       5,034.7
Spares (share)           0             478 (1.1%)    478, 58.8 um² (1.2%)
Chains at the ports      185 to 251    186 to 271    191 to 271
=======================  ============  ============  ============

The slice signed off at +40.6 ps setup and +6.2 ps hold, 40.89 mW. Flat
timing of the two levels gave +23.0 ps setup and +2.6 ps hold, against
+2.8 and +3.2 ps in 1.0. The record Release 1.1 has the verdicts.

The regs island in the release run
----------------------------------

In that run, and in the release candidate on ``2096dfb``, the ``regs`` island
did not stand where the section above puts it. With the top's pins held at
their 1.0 places, 42 of the AXI slave's 82 registers (its address, high write
data and response registers) sit in the south strip, the centre of the
island's units moved south on slice 4, and the clearance rule set the island
in the south strip at y 15 um, 130 um from the read decode and ``ALARM_MASK``
in the corridor. The metal-only change failed on it (record Metal-only
change). Since ``6624ccf`` the centre is moved 70 um north
(``TOP_SPARE_SHIFT_regs``), and the island stands in the corridor at about
(226, 140) um, just above slice 4 and below the ``cfg`` island. The plan's
reach table is now written from the layouts by ``runs/spare_reach.py``.

The move changed the top's placement and clock tree. The flow's worst setup
after the hold ECO fell from +36.5 to +10.5 ps, on full-adder paths of the
aligner's chunk counters at the west end, 250 um from the island, where the
tree now gives 55 ps between launch and capture. The release run's sign-off
figures are in the record Release 1.1.

Open
----

- The GDS was not searched for the spares (the sign-off command's LVS
  traces its wires to the cells' pins).
- The repair warns on each tie net that it holds too many pins,
  and leaves it.
- The ``core`` island serves the aligner's front at the west end from 270 um,
  beyond the reach derived in the plan. The alarm flops and the slave's port
  registers in the south strip are 120 to 142 um from ``regs``, reached with
  a spare buffer.
- The top's cell area is 98 um² over 1.0, 40 um² more than the spares. The
  experiment above puts 19 um² of that on the top's own spares and the rest
  on the changed slice views.
