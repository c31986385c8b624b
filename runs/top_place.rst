Top placement
=============

``make top-layout`` on commit ``295b4d8`` builds the slice's abstract from the
routed slice, the top's floorplan, power grid, scan stitch and placement, at 4
threads in about 20 s.

Two runs decided this. The first top RTL synthesized to 24,079 cells and
9,928 flops, because the frame aligner delayed the whole symbol bus by its
two decision stages (3,072 flops) so that the lock cycle's start and
``sym_active`` reached the slices together. That many flops needed 34 scan
chains of the top's own against the 28 the package gives, so the scan stitch
stopped the placement, and a scratch placement with the limit raised showed
the raw ``rst_n`` port reaching the gearbox's 768 output registers 327 um
away in one clock (-10.8 ps). The second RTL tags each cycle from a position
counter that runs ahead of the decision and sends the third expected
alignment place in Confirm as a speculative start, dropping ``sym_active``
when the match fails, and it retimes the core reset beside its pin and again
at each end. It synthesized to 17,986 cells and 6,891 flops, placed in 26 chains of
250 or 251 on ``clk`` and 2 of 185 or 186 on ``axi_aclk``, and all twelve
bench runs pass on it.

The floorplan is derived from the slice outline (91.962 x 101.520 um): four
slices a row with 8.262 um channels, a corridor of 67.5 um from the worst cut
(2,227 wires at 33 usable tracks per um), end strips sized by the flops of
the input stage (west, 26.2 um) and the gearbox (east, 47.0 um), and a
20.25 um strip along the south edge. The die is 466.992 x 291.870 um (1.6:1).

Timing after detailed placement at SS, ideal clocks, slices by their Liberty
model:

.. code-block:: text

   setup_wns_ps -8.0          one endpoint
   hold_worst_slack_ps 13.5
   cells 38084 (buffers 20136), taps 6917, flops 6891

   -8.0  u_gearbox.lane_data[1][247] -> scan_out[155]   4 stages, 238 um of wire

The one failing path is a scan chain's last flop in the gearbox reaching its
port on the south edge against the functional output budget of the scan
ports, within the 46 ps allowed at this stage. About 15,900 of the buffers are
repeaters on corridor crossings. The picture is ``doc/images/demap_top_place.png``
(cells are too small to show at that size).
