Top clock tree and routing
==========================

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
