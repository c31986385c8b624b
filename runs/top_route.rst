Top clock tree and routing
==========================

First layout
------------

``make top-finish`` on commit ``12927cc`` takes the placed top through the
clock tree, routing and GDS in under two minutes (clock tree 16 s, route
45 s, GDS 22 s); a clean rebuild from the abstract on gave the same figures.

Three runs decided the settings. With the router's crosstalk buffering on,
repair buffered the nets into and over the slices (about 18,000 buffers),
which no limit asks for, and global routing stopped on overflow; the top's
stages now turn it off. With the stock capacity holdback per layer the
corridor overflowed by hundreds of tracks, and at 0.1 single gcell edges
still did, so no layer holds capacity back, global routing runs without
timing, and cells get two sites of padding from the clock tree on; the
detailed router routes the remaining hot spots clean. Then 35 shorts at the
north row's pins: the grid's M5 straps ended on an M6 strap 0.13 um under the
mirrored slices' pin edge, so pins on those tracks could be reached only
through the slice's obstruction; the route stage cuts those strap ends back
to 1 um from the edge, as the south row already has them (the fix belongs
in the power grid stage). A 5 ps hold margin left one path 1 ps short at FF
in sign-off (``scan_in[152]`` to a gearbox landing flop), so the margin is
10 ps.

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Clock latency SS (skew)
     - Hold buffers
     - Cell area (um2)
   * - After the tree
     - +0.6
     - +13.5
     - +207.8
     - +10.0
     - 365.7 to 417.9 (52.2)
     - 2,810
     - 4,930.7
   * - Routed and extracted
     - +26.2
     - +30.9
     - +227.5
     - +8.8
     - 358.3 to 413.6 (55.3)
     - 4,359
     - 5,253.3

The slices' clock pins arrive at 226 to 234 ps at SS; with about 150 ps
inside each slice its flops sit at 377 to 383 ps against the top's mean of
384.7. ``axi_aclk``'s tree came out 200 ps early and nine buffers at its
port bring it within 2.2 ps of ``clk``'s mean. Global routing had no
overflow and detailed routing ends with no marker.

Sign-off on this layout was run for part of its checks only (``--only`` with
``-j 8``, stopped when the session's time ran short):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical  13 of 13 items passed
   PASS  slack       36 of 36 items passed   (func setup SS +63 ps, hold FF +8.4 ps)

clocks, routing, sdc, constrained and exceptions had no verdict when the run
was stopped; the routing check's tile logs held about 60 raw markers, not
yet judged. The whole run, flat timing, the top's IR drop and idle power
have not been run. The placer puts the gearbox in the middle of the corridor
(x 270 to 380 um) rather than at its east end. The picture is
``doc/images/demap_top_route.png``.

Top on the slice's own views
----------------------------

The first layout read slice timing views that the top wrote itself from the
slice's layout. Their clock tree path at SS was 137 to 150 ps, while the
views that the slice's finish stage writes from its routed layout and SPEF
(and the slice's own sign-off) give 185 ps. The top's tree therefore
balanced its registers 35 to 45 ps short against the slice flops. Since
commit ``646ccaf`` the top reads ``build/demap_slice/views`` (one corner per
tool run, from the slice SDC without port drivers), its sign-off
configuration names the same files, and the M5 strap ends under the north
row's pin edge are cut in the power grid stage (35 straps, 35 vias, as
before).

``make slice-finish synth-top top-finish`` on commit ``e13c1a4`` rebuilt both
levels from an empty build folder in under seven minutes (top: place 8 s,
clock tree 19 s, route 43 s, GDS 20 s) and gave the same figures as the run
on ``646ccaf``.

.. list-table:: Flow figures (ps), first layout against the layout on the slice's views
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Clock latency SS (skew)
     - Hold buffers
     - Cell area (um2)
   * - After the tree, first layout
     - +0.6
     - +13.5
     - +207.8
     - +10.0
     - 365.7 to 417.9 (52.2)
     - 2,810
     - 4,930.7
   * - After the tree, slice views
     - -6.6
     - +17.8
     - +170.3
     - +10.0
     - 400.3 to 461.2 (60.9)
     - 3,557
     - 5,018.6
   * - Routed, first layout
     - +26.2
     - +30.9
     - +227.5
     - +8.8
     - 358.3 to 413.6 (55.3)
     - 4,359
     - 5,253.3
   * - Routed, slice views
     - +11.0
     - +27.5
     - +211.6
     - 0.0
     - 391.7 to 455.8 (64.1)
     - 5,641
     - 5,425.9

The hold figures include the 10 ps hold uncertainty of the flow's SDC, so
0.0 at FF means that every path holds that margin. After the tree the
slices' clock pins arrive at 246 to 254 ps at SS and their flops at 451 to
459 ps against the top registers' mean of 459.0 ps (FF: 272.5 to 279.4
against 275.8). The four setup misses after the tree (worst -6.6 ps) are
repaired by the route stage. The routed layout has 42,150 cells with taps,
59.3% utilization, no global-route overflow and no detailed-route marker.

Input buffers and the corridor grid
-----------------------------------

The first whole sign-off run of the top, on the layout above (commit
``e13c1a4``), passed 27 checks and failed two:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[16]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.847 % (at most 2), 33.9 mV at gen_column[3].u_distribution.sym_sign[41]$_DFF_P_ (45.765, 187.65)
         fail drop/VSS: 4.1916 % (at most 2), 29.3 mV at clkbuf_leaf_19_clk (21.978, 189.54)

Setup repair after the tree had split ``s_axi_wdata[16]``'s net and hung an
AO32 straight on the port. The clock tree and route stages now mark the
input ports' nets (clocks aside) dont_touch before repair (commit
``7c81619``). Marking the outputs too cost a slice-to-``scan_out`` path
12.4 ps at route, since repair could no longer buffer the long wire to the
south edge, so outputs stay free.

The drop lay in the corridor, worst along its north band at the west end,
where the symbol registers draw up to about 4 W/mm². The corridor's M5 straps
ended 21 um past the last VDD M6 strap (M6 every 21.6 um per rail), so that
end span carried its cells' current alone through 0.12 um of M5. Commit
``6c25daa`` puts an M6 strap every 10.8 um per rail, offset from the
corridor's edges so that the M5 end spans are 3.05 and 8.45 um, and an M5
strap every 5.4 um. Sign-off's power, ir, slack and electrical checks on the
rebuilt layout then read 1.32% on VDD and 1.17% on VSS, and passed.

.. list-table:: Flow and sign-off figures (ps), before and after the two fixes
   :header-rows: 1

   * - Layout
     - Flow SS setup
     - Flow FF hold
     - Hold buffers
     - Cells
     - Sign-off setup
     - Sign-off hold
     - Drop VDD / VSS
   * - ``e13c1a4``
     - +11.0
     - 0.0
     - 5,641
     - 42,150
     - +45.6
     - +5.8
     - 4.85% / 4.19%
   * - ``6c25daa``
     - +13.9
     - -2.4
     - 3,865
     - 40,459
     - +53.0
     - +1.0
     - 1.32% / 1.17%

The flow's FF hold figure includes the 10 ps hold uncertainty, and its one
path under it (``scan_in[141]`` to an AXI read-data flop, -2.4 ps after
detailed routing) holds in sign-off's extraction. Sign-off's hold slack of
+1.0 ps is thin: hold repair reached only +0.3 ps of its 10 ps margin on the
global routes, and detailed routing took the rest.

Hold ECO
--------

Flat timing across both levels on the ``6c25daa`` layout (``make
check-flat`` with the partial sign-off run's SPEF) failed FF hold by 6.1 ps
in both modes, on that same ``scan_in[141]`` path, while every other path
held at least +9.3 ps:

.. code-block:: text

   SS func  setup 2.6 ps, hold 9.3 ps, ...: PASS
   FF func  setup 196.2 ps, hold -6.1 ps, ...: FAIL
       worst hold slack -6.1 ps is negative

The port's input delay counts from the mean clock arrival at the registers.
Flat timing takes that mean over the slices' flops too, which arrive earlier
at FF, so the reference moves 7.1 ps earlier than in the top's own run
(221.7 against 228.8 ps). Commit ``caffa51`` adds a hold ECO stage
(``make top-eco``) on the routed database: it reads the route stage's SPEF,
repairs hold to 8 ps on the extracted wires with every placed cell locked,
destroys the wires of the nets that the new cells touch, routes them
incrementally, fills and extracts again. It added 450 hold buffers in 46 s,
with no router marker; a 15 ps margin would have taken 2,744.

.. list-table:: Flow figures (ps) of the route and ECO stages on ``6c25daa``'s grid
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF hold
     - Cells
     - Cell area (um2)
   * - Routed
     - +13.9
     - +19.4
     - -2.4
     - 40,459
     - 5,345.7
   * - Hold ECO
     - +13.9
     - +31.9
     - +9.7
     - 40,909
     - 5,371.9

The whole sign-off run on the ECO layout (commit ``caffa51``,
``signoff run signoff/demap_top.toml -j 11 --record``, 77 minutes, with CI
running beside it) gave SIGNOFF PASS and wrote the top's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants       2 of 2 items passed
   PASS  lvs           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   PASS  ir            2 of 2 items passed   (1.32% VDD, 1.17% VSS)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed  (setup +20.5 ps, hold +7.1 ps)
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  levels        1 of 1 items passed
   SIGNOFF PASS demap_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Setup's worst path now runs from ``sym_valid`` to a symbol register,
+20.5 ps against +55.1 ps on the same kind of path before the ECO. Two of
the ECO's hold buffers sit on it (one on ``sym_valid``'s buffer tree, one
ahead of the register), since repair may spend setup down to its 10 ps
margin by the flow's figures. Hold's worst path is a symbol register to a
distribution register at FF (+7.1 ps). Flat timing
with this run's SPEF (``make check-flat``) passes in both modes: setup
+3.0 ps at SS (``u_slice_1``'s last chain flop to ``scan_out[26]``) and
hold +6.9 ps at FF (inside a slice, as in the slice's own run). The scan
flush (156 chains), the four-state reset check and the idle-power check
(3.56%) pass on the ECO netlist.
