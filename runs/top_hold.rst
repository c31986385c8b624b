Top hold repair and gearbox placement
=====================================

Hold buffers by path
--------------------

The signed-off top (commit ``caffa51``) held 10,084 of the kit's hold cells
(HB1 to HB4) for 6,891 flops: 3,566 inserted after the clock tree, 3,865 on
the global routes and 450 in the hold ECO, the rest resized from repair
buffers. ``flow/top/hold_census.tcl`` counts them by the path they serve,
from the driver behind any repeaters to the loads behind any repeaters, and
lists the worst hold paths with their clock arrivals. Run on each stage's
database, it gave:

.. list-table:: Hold cells by path on the ECO databases
   :header-rows: 1

   * - Path
     - ``caffa51``
     - ``0eb1292``
   * - Scan shift, a flop to the next one's SI
     - 2,552
     - 1,690
   * - ``sym_amp`` and ``sym_sign`` ports to the symbol registers (through
       the load-enable gate)
     - 3,137
     - 1,435
   * - Symbol registers to the column distribution registers
     - 2,082
     - 329
   * - ``u_registers`` to ``u_registers`` (``clk`` to ``axi_aclk``)
     - 1,062
     - 543
   * - Slice ``rd_data`` to the gearbox's landing registers
     - 1,015
     - 55
   * - Others
     - 236
     - 61
   * - All
     - 10,084
     - 4,113

Most of them served paths that are far from a hold miss. The path from
``u_symbol_input.amp[133]`` to a distribution register had two hold cells and
+45.9 ps of hold slack at FF (+117.8 ps at SS); the path from
``u_slice_4/rd_data[110]`` to its landing register had two and +69.0 ps. On
the global routes, before hold repair, those two paths had +25.2 and +28.0 ps
at FF, over the 10 ps margin. Yet the route stage padded them.

Causes
------

The router's hold repair also pads ends that meet its margin narrowly, and
by default it keeps some slack in hand at each. Its estimates before
extraction put ``clk``'s tree 70 ps late at SS (a mean arrival of 490 ps on
the global routes against 418 ps extracted) and the short AXI tree only 20 ps
late, so the ends it took for narrow were not narrow at all after routing. The tool settings now give its hold repair the option that pads only
the ends that miss the margin (``tools/pnr_settings.tcl``).

``axi_aclk`` ended 32 ps after ``clk``'s mean arrival at SS (17 ps at FF) on
the extracted layout, although the clock tree stage had matched the two to
within 9 ps on the placement's estimate with ten delay buffers at the port. The
core tree came out faster on its routes and the AXI tree did not, so every
crossing from ``clk`` into the register block needed hold delay. The ECO
stage now measures the gap on the extracted wires and takes delay buffers off
the port until the AXI registers are within half a buffer of ``clk``'s mean
(one of ten, 30 ps at SS), then repairs hold and routes the changed nets
(``top_axi_rebalance`` in ``flow/top/slice_clocks.tcl``).

Other candidates were read and left. The slices' clock pins are balanced
against their models' insertion delay, 200 ps at SS and 119 ps at FF, and
their flops lie within the top registers' spread at both corners (406 to
417 ps at SS against 405 to 428 ps). The symbol ports' hold cells come from
the zero minimum input delay, counted from the mean arrival with the early
derate, against a capture clock with the late one: 5% each way of some
420 ps at SS, about 42 ps, which no common clock path gives back. The
specification gives the bus only its 365 ps maximum, and the chip cannot
promise more than zero, so these 1,435 cells stay. The scan shift paths go
from a flop's QN straight to the next SI, where clock-to-output and the
10 ps uncertainty leave little, and stay too. The 10 ps repair margin stays,
since sign-off read FF hold 2 ps worse than the flow and one scan input
missed by 1 ps at a margin of 5 (record Top clock tree and routing).

Runs
----

Each run took the placed top of ``a2b2e8f`` through the clock tree, route and
ECO stages (about 75 s together).

.. list-table:: Flow figures on the ECO database (ps; hold includes the 10 ps uncertainty)
   :header-rows: 1

   * - Run
     - Hold cells added (tree, route, ECO)
     - Cells
     - Cell area (um2)
     - SS setup
     - FF hold
   * - As signed off
     - 3,566, 3,865, 450
     - 40,909
     - 5,371.9
     - +13.9
     - +9.7
   * - Pad only ends that miss
     - 3,146, 564, 7
     - 36,430
     - 5,075.1
     - +18.9
     - +8.2
   * - The same, no repair after the tree
     - 0, 3,662, 42
     - 36,497
     - 5,091.5
     - +12.6
     - +8.2
   * - Pad only ends that miss, AXI delay trimmed in the ECO (kept)
     - 3,146, 564, 3
     - 36,425
     - 5,074.8
     - +18.9
     - +8.2
   * - Hold repaired only in the ECO, after the AXI trim
     - 0, 0, 2,916
     - 35,708
     - 5,012.9
     - +15.1
     - +6.9

Repairing hold only on the extracted layout saves another 717 cells, but the
ECO then falls 1.1 ps short of its 8 ps margin at FF and costs 3.8 ps of
setup, so it stays out. A repair of the AXI gap on the global routes was
tried first and did nothing, because there the AXI tree reads 20 ps early.

Flat timing margin
------------------

The whole sign-off run of the top on ``ff4030d`` passed slack, ir, power,
electrical, drc and the rest (setup +49.9 ps at SS, hold +8.1 ps at FF). It
failed two items that the rebuild caused, not the layout: ``levels``, because
the slice's GDS had been written again by the shared procedures (same layout,
new dates) and no slice run had judged the new file yet, and so ``record``,
whose power left out the slices (35.9 mW) and whose cell area and setup had
moved. Flat timing on that run's extraction (``make check-flat
FLAT_TOP_RUN=build/so-top-hold``) passed with setup +2.8 ps but hold only
+3.0 ps at FF, on ``scan_in[134]`` to a distribution register's SI. Flat
timing counts the port budgets from the mean arrival of every register, the
slices' included, which at FF lies about 4 ps before the top's own mean, and
the leaner repair no longer left extra padding on such paths.

The ECO's hold margin was then tried at 8, 12 and 14 ps on the same routed
database, each judged by flat timing on the flow's own extraction (which read
the 8 ps case 1.4 ps better than sign-off's):

.. list-table::
   :header-rows: 1

   * - ECO margin
     - ECO cells
     - Flow FF hold
     - Flat FF hold (flow extraction)
     - Worst flat hold path
   * - 8 ps
     - 3
     - +8.2
     - +4.4
     - ``scan_in[141]`` to an AXI read-data register's SI
   * - 12 ps (kept)
     - 100
     - +11.2
     - +5.6
     - ``sym_amp[160]`` to its symbol register
   * - 14 ps
     - 832
     - +12.9
     - +6.9
     - inside a slice

The margin is 12 ps (``TOP_ECO_HOLD_MARGIN``, commit ``0eb1292``). On that
layout ``make signoff`` read the top's own hold at +9.5 ps, up from +8.1 ps
at a margin of 8, but flat timing only +3.2 ps, on the same path from
``scan_in[134]``. The flow's extraction had misled us there:

.. code-block:: text

                        reference   capture clock   data at SI   slack
   flow, top alone          220.9           252.4        281.1   +14.2
   sign-off, top alone      225.5           258.8        283.1    +9.5
   flat timing              219.1           258.8        276.8    +3.2

Sign-off's extraction puts that register's clock 6.4 ps later than the flow's,
and flat timing's reference, the mean arrival over the slices' flops as well,
lies 6.4 ps before the top's own. A margin that covered both would be about
16 ps, which costs 1,600 cells, so the flat hold margin stays at +3.2 ps and
is listed as thin. Repairing the ports against the flat reference in the ECO
would be the cure, and was not tried.

Before and after
----------------

.. list-table:: The top before and after (``caffa51`` signed off, ``0eb1292`` new)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold cells (HB1 to HB4)
     - 10,084
     - 4,113
   * - Cells, taps included
     - 40,909
     - 36,522
   * - Cell area (um2)
     - 5,371.9
     - 5,080.4
   * - Register clock arrival, SS (ps)
     - 411.1 to 453.2 (42.1)
     - 404.8 to 427.8 (23.0)
   * - Register clock arrival, FF (ps)
     - 244.9 to 269.5 (24.6)
     - 241.9 to 256.6 (14.7)
   * - AXI registers against ``clk``'s mean, SS and FF (ps)
     - +28.6, +15.1
     - +6.9, +2.3
   * - Global route usage
     - 13.38%, no overflow
     - 13.31%, no overflow
   * - Idle power (own check, TT)
     - 3.56% (5.97 of 167.6 mW)
     - 3.65% (6.09 of 166.9 mW)
   * - Full load, TT (sign-off)
     - 363.2 mW
     - 362.5 mW
   * - Top setup, SS and FF (sign-off)
     - +20.5, +228.3 ps
     - +48.7, +217.1 ps
   * - Top hold, SS and FF (sign-off)
     - +31.8, +7.1 ps
     - +33.2, +9.5 ps
   * - Flat setup, SS and FF
     - +3.0, +196.4 ps
     - +2.8, +194.0 ps
   * - Flat hold, SS and FF
     - +27.6, +6.9 ps
     - +27.6, +3.2 ps
   * - Static IR drop, worst rail
     - 1.32%
     - 1.31%

The sign-off and flat figures before are those of ``make signoff`` on
``df1c3cf`` (the ``caffa51`` layout), after from ``make signoff
SIGNOFF_RUN_ARGS=--record`` on ``0eb1292`` (20 items, 0 failed, 97 min 48 s),
which wrote them to ``runs/signoff.csv``. The top's worst setup path now runs
from ``scan_in[143]`` to an AXI register's SI, no longer from ``sym_valid``.

Gearbox placement
-----------------

The floorplan gives the east strip 47 um for the gearbox's 2,932 flops, but
the placer puts them in the corridor at x 250 to 400 um, between the third
and fourth columns, where the read data of the eight slices meet. East of the
last column stand only the column pins' 772 output buffers and 592 repair
buffers on their nets.

``TOP_STRIP_UNITS = u_gearbox`` holds the gearbox's registers to the east
strip by a placement region (from the slices' east edge at 419.4 um to the
core's edge). Placed, setup improved from -82.2 to -61.9 ps (ideal clocks),
since the column outputs grow short, but global routing could not finish:

.. code-block:: text

   [WARNING GRT-1285] 6791 nets must cross the edge of the area from (0.0, 0.0)
   to (418.4, 291.9) um, but at these settings the router counts 5105 tracks
   across it, so the route can't finish.
   Total  13858957  2407319  17.37%  48 / 27 / 67067

Wire length rose from 1.14 to 1.50 m of global routes. The read words of all
eight slices (2,048 wires) and the gearbox's own logic, which stays west of
the strip, then cross the strip's edge. The gearbox stays where the placer
puts it, ``TOP_STRIP_UNITS`` is empty, and the placement with it empty equals
the signed-off one. The corridor's cut count, which takes every read word to
the east end, is an upper bound. The plan's section Floorplan and the
floorplan script say so.

Release 1.1: clk inputs against the flat reference
--------------------------------------------------

Port budgets count from the register whose clock arrives nearest the mean
arrival. Flat timing takes that mean over the slices' registers too, so its
reference lies about 6 ps before the top's own at FF, and each clk input's
earliest arrival with it. Release 1.1's hold ECO repairs the clk inputs
(``sym_*``, ``rst_n``, ``scan_in*``) with their minimum input delay read 6 ps
earlier (``TOP_ECO_PORT_HOLD_OFFSET``, ``flow/top/eco.tcl``); the constraints
are read again before the stage's reports, so only the repair sees it.

Both ECOs ran on the same routed top of ``903c813`` (the second with the
offset set to 0 in a build folder of its own), and flat timing of each with
OpenSTA, the top on the flow's own extraction and the slices on their
sign-off parasitics, at FF in ``func``. The worst hold of each input group:

==================  ======================  ======================
Inputs              Offset 0                Offset 6 ps (1.1)
==================  ======================  ======================
``sym_*``           +10.1 ps                +16.2 ps
``scan_in*``        +21.1 ps                +29.2 ps
``rst_n``           +16.6 ps                +16.5 ps
``s_axi_*`` (not    +16.9 ps                +16.9 ps
treated)
Hold cells of the   251                     552
ECO
Cell area (flow)    5,165.0 um²             5,182.7 um²
Worst flat hold     +6.2 ps, inside each    +6.2 ps, inside each
                    slice                   slice
==================  ======================  ======================

The treatment raises the clk inputs' flat hold by 6 to 8 ps for 301 hold
cells. It does not move the flat figure of 1.1, since the worst flat hold
now lies inside the slices (a scan shift between two ``held_sign`` registers,
the slice's own +6.2 ps), and no port path is among the 20 worst of either
clock. In the 1.1 candidate, whose top had no treatment, the worst flat hold
was a port path, ``scan_in[130]``, at +2.6 ps (read then in the router's
timer, on sign-off's parasitics). The setup at SS did not move
(flow figures +10.5 and +10.3 ps). The treatment stays in.
