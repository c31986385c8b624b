Slice placement at L = 5
========================

``make slice-layout`` on commit ``c3e7ffe``: synthesis, floorplan, power grid,
scan swap and stitch, global and detailed placement of ``demap_slice``, at
4 threads in about 20 s.

The outline comes from 54% starting utilization with the scan flops in:
3,275.5 um2 of cells over 6,058.3 um2 of core less the SRAMs and their halos
gives a die of 91.962 x 101.520 um (core 90.882 x 100.440 um). The four SRAMs
sit along the south edge as MY, R0, MY, R0 with 12 um pin channels. Inputs
take the west half of the north edge (x 0.6 to 45.0 um) and outputs the east
half (x 47.0 to 81.8 um), with ``clk`` between them. The 3,699 flops form 16
chains of 231 or 232. The floorplan check passed.

Timing at SS after detailed placement, with ideal clocks, 5% derates (10% on
the SRAMs) and 30 ps setup uncertainty: no failing endpoint, worst setup slack
+49.9 ps, hold +4.0 ps. The 24,635 cells (1,355 of them buffers, plus 1,385
taps) cover 3,417 um2.

.. code-block:: text

   slack  cells  wires stages startpoint -> endpoint
   49.9   740.3   4.1   15   u_packer.pack_fill[0] -> u_packer.accumulator[76]
   54.0   714.5  11.4   16   cfg_codebook_q[0] -> u_compactor.group_data_q[40]
   57.2   736.1   2.2   14   carried_amp[116] -> u_compactor.group_data_q[128]

Every path is logic-bound (14 to 16 stages, under 12 ps of wire). The packer's
rotate and the compactor's first stage are the longest, with the codebook
select's fan-out close behind; they stay the first candidates if the clock
tree's skew eats the margin. The layout picture is in
``doc/images/demap_slice_place.png``.

Not run yet: clock tree, routing, extraction, power and IR.
