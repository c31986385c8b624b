Demapper integration notes
==========================

``demap_top`` is a hard block of about 450 by 285 um with its own power mesh
on M8 and M9. The DSP has two of them, one per optical carrier, and each
instance has its own clocks, resets, register port and alarms. The FEC
decoder abuts the west edge and drives the symbol bus, and the framer, across
the die, takes the columns from the east edge. The behaviour at the ports and
the register map are given in the demapper interface specification. All
figures here are plan estimates until the runs that measure them are
recorded.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - What the block needs
   * - ``clk``
     - 1.096 GHz
     - The core clock, 1/128 of the symbol rate.
   * - ``axi_aclk``
     - 548 MHz
     - ``clk`` divided by two outside the block, with its rising edges on
       every other rising edge of ``clk``.
   * - Both, in shift
     - 100 MHz
     - Driven from the tester with ``scan_en`` high.

The block times every path between ``clk`` and ``axi_aclk`` as a synchronous
path of one ``clk`` period, with no synchronizer. The chip's clock tree must
therefore deliver the two clocks in phase at the block's pins. Any skew
between them comes straight out of those paths. It has to be agreed with the
block and entered in its constraints as clock latency. There are no
asynchronous clocks.

Resets
------

``rst_n`` is synchronous to ``clk`` and ``axi_aresetn`` to ``axi_aclk``, both
active low. The chip must assert and release each in step with its own clock,
through its own reset synchronizer. Either reset can be asserted alone. A core
reset empties the datapath and drops lock but keeps the configuration. An AXI
reset returns the registers to their defaults, which disables the demapper.
While ``axi_aresetn`` is low the AXI4-Lite port accepts nothing, and the
interconnect must not send it transfers then. The first cycle after
either reset already takes a transfer. The start-up steps are in the demapper
interface specification, section Typical use.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Driver and load assumed
   * - ``sym_valid``, ``sym_amp``, ``sym_sign``
     - ``clk``
     - Inputs arrive between 0 and 365 ps after the clock edge.
     - ``BUFx2_ASAP7_75t_R``, 2 fF
   * - ``col_data``, ``col_valid``, ``col_sf_start``
     - ``clk``
     - The path to the framer's register takes up to 455 ps.
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``s_axi_*``
     - ``axi_aclk``
     - Inputs arrive up to 820 ps after the clock edge, and outputs have
       820 ps outside the block.
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``alarm_*``
     - ``axi_aclk``
     - The path to the next register takes up to 820 ps.
     - ``BUFx2_ASAP7_75t_R``, 5 fF

The budgets are counted from the mean arrival of the clock at the block's port
registers, and the chip must time its side of each path against the same
point. The minimum delays are zero, and hold on the chip's side of each path
is the chip's to meet. The alarms are level signals that follow the sticky
status bits and their mask.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - West
     - ``sym_valid``, ``sym_amp``, ``sym_sign`` (1,537 pins)
     - A band about 85 um long on M4 and M6, centred on the block's
       corridor, which runs through the middle of the block.
   * - East
     - ``col_data``, ``col_valid``, ``col_sf_start`` (772 pins)
     - A band about 42 um long on M4 and M6, centred on the corridor.
   * - South
     - ``s_axi_*``, ``alarm_*``, ``scan_*``, ``axi_aclk``, ``axi_aresetn``,
       ``clk``, ``rst_n`` (426 pins)
     - Along the edge, with ``clk`` and ``rst_n`` near its middle.

The north edge has no pins. The block routes signals on M1 to M7 and power
on M8 and M9, so chip signals must go around it.

Power
-----

The block is fed from a bump array on M9, with feeds about 30 um apart per
rail and each feed spread under its bump. Its IR analysis takes these feeds
as ideal sources. The block keeps its static drop within 3% per rail from
them (1.0% in the slices and 2.0% in the top), so the drop in the package and
the bumps comes on top and is the chip's. At full load the block draws about
400 mW at TT (about 300 mW in standard cells and 96 mW in the 32 SRAMs),
with about 5 to 6 W/mm² over the slice rows. The specification's target for
the standard cells with the carrier down is at most 15% of their full-load
power.

Scan
----

``scan_en`` selects shift, and ``scan_in`` and ``scan_out`` carry one bit per
chain. Their width is ``TOP_SCAN_CHAINS`` in the RTL package, at present 156.
Every chain holds at most 300 flops of one clock domain inside one partition.
The clock gates take ``scan_en`` on their test enable and pass the clock in
shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
   * - ``16k`` to ``16k + 15``
     - Slice ``k`` (``u_slice_k``), for ``k`` from 0 to 7
   * - From 128 on
     - The top's own flops

In the RTL the chains are not stitched and ``scan_out`` is low. The chains
and their order exist only in the netlist after layout.

Hand-off
--------

The block is handed over as the top-level GDS and netlist, the slice
abstracts, LEF, Liberty, SPEF, the constraints for each mode and the
per-port budgets of both levels. The late change in the slice comes as its
own database with before-and-after figures.
