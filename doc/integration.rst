Demapper integration notes
==========================

``demap_top`` is a hard block of 466.992 by 291.870 um (record Top
placement) with its own power mesh on M8 and M9. The DSP has two of them, one
per optical carrier, and each instance has its own clocks, resets, register
port and alarms. The FEC decoder abuts the west edge and drives the symbol
bus, and the framer, across the die, takes the columns from the east edge.
The behaviour at the ports and the register map are given in the demapper
interface specification. Figures that no run has measured yet are marked as
estimates.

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
between them comes straight out of those paths, so it has to be agreed with
the block and entered in its constraints as clock latency. There are no
asynchronous clocks.

Resets
------

``rst_n`` is synchronous to ``clk`` and ``axi_aresetn`` to ``axi_aclk``, both
active low. The chip must assert and release each in step with its own clock,
through its own reset synchronizer. Either reset can be asserted alone. A core
reset empties the datapath and drops lock but keeps the configuration. An AXI
reset returns the registers to their defaults, which disables the demapper.
While ``axi_aresetn`` is low the AXI4-Lite port accepts nothing, and the
interconnect must not send it transfers then. The first cycle after either
reset already takes a transfer. The start-up steps are in the demapper
interface specification, section Typical use.

Inside the block ``rst_n`` is registered beside its pin and retimed once more
near each group of registers it resets, so the datapath sees it two clocks
after the pin. The pin also drives, through one gate, the registers that
clear ``col_valid``, ``col_sf_start`` and the lane masks at the east edge.
The column outputs are therefore low from the first clock edge that samples
``rst_n`` low, and ``rst_n`` carries the same input budget as the symbol bus.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Driver and load assumed
   * - ``sym_valid``, ``sym_amp``, ``sym_sign``, ``rst_n``
     - ``clk``
     - Inputs arrive between 0 and 365 ps after the clock edge.
     - ``BUFx2_ASAP7_75t_R``, 2 fF
   * - ``col_data``, ``col_valid``, ``col_sf_start``
     - ``clk``
     - The path to the framer's register takes up to 455 ps.
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``s_axi_*``, ``axi_aresetn``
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
is the chip's to meet. ``col_data`` leaves its registers through one AND gate
per bit, which masks a lane whose ``col_valid`` is low. The alarms are level
signals that follow the sticky status bits and their mask. In the functional
mode the scan ports take the budgets of the symbol and column buses.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - West
     - ``sym_valid``, ``sym_amp``, ``sym_sign`` (1,537 pins)
     - A band about 93 um long on M4 and M6, centred on the block's
       corridor, which runs through the middle of the block.
   * - East
     - ``col_data``, ``col_valid``, ``col_sf_start`` (772 pins)
     - A band about 47 um long on M4 and M6, centred on the corridor.
   * - South
     - ``s_axi_*``, ``alarm_*``, ``scan_*``, ``axi_aclk``, ``axi_aresetn``,
       ``clk``, ``rst_n`` (426 pins)
     - On M5 and M7, with ``clk``, ``rst_n`` and ``scan_en`` near the middle
       of the edge and each column's slice chains below that column.

The north edge has no pins. The block routes signals up to M7 and power on
M8 and M9, so chip signals must go around it.

Power
-----

The block is fed from a bump array on M9, with feeds about 30 um apart per
rail and each feed spread under its bump. Its IR analysis takes these feeds
as ideal sources. The block keeps its static drop within 3% per rail from
them (1.0% in the slices and 2.0% in the top), so the drop in the package and
the bumps comes on top and is the chip's. The specification's target for the
standard cells with the carrier down is at most 15% of their full-load power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Block at full load, TT
     - 363.1 mW, of which 8 x 40.8 mW in the slices (plan: about 400 mW)
     - Whole sign-off run of the top
   * - One slice on the workload, TT
     - 40.8 mW, of which 24.8 mW in its four SRAMs
     - First whole sign-off run of the routed slice
   * - Static drop in one slice
     - 0.47% on VDD, 0.38% on VSS, from its M6 supply pins
     - The same run
   * - Static drop in the top, from the bumps
     - 1.32% on VDD, 1.17% on VSS (9.3 and 8.2 mV), feeds as above
     - Whole sign-off run of the top
   * - Idle standard-cell power of one slice
     - 0.16% of its full-load figure
     - The project's idle-power check on the routed slice
   * - Idle standard-cell power of the block
     - 3.56% (5.97 mW against 167.6 mW of cells, slices included)
     - The project's idle-power check on the top after its hold ECO

The SRAM figures come from the kit's SRAM model only.

Scan
----

``scan_en`` selects shift, and ``scan_in`` and ``scan_out`` carry one bit per
chain. Their width is ``TOP_SCAN_CHAINS`` in the RTL package, 156. Every
chain holds at most 300 flops of one clock domain inside one partition. The
clock gates take ``scan_en`` on their test enable and pass the clock in
shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - Flops per chain
   * - ``16k`` to ``16k + 15``
     - Slice ``k`` (``u_slice_k``), for ``k`` from 0 to 7
     - 231 or 232 (record Slice placement at L = 5)
   * - 128 to 155
     - The top's own flops, 28 chains on ``clk`` and ``axi_aclk``
     - At most 300 (record Top placement)

In the RTL the chains are not stitched and ``scan_out`` is low. The chains
and their order exist only in the netlist after layout.

Hand-off
--------

``make handoff`` lays out both levels if they are not built yet and
collects the views into ``build/handoff`` with a ``SHA256SUMS`` list.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``demap_slice``
     - GDS, abstract LEF, Liberty at SS, TT and FF (each corner written in a
       tool session of its own, from the functional constraints without a
       driving cell), routed netlist, SPEF, SDC for ``func`` and ``shift``
   * - ``demap_top``
     - GDS with the eight slices merged in, netlist after the hold ECO (the
       slices as instances of ``demap_slice``), SPEF, SDC for ``func`` and
       ``shift``
   * - ``eco/demap_slice``
     - The slice after the late change: its ECO database, GDS, LEF (the same
       as before), Liberty at SS, TT and FF, netlist, SPEF, the changed chain
       list, the list of edits and the flow's figures
   * - ``eco/demap_top``
     - GDS of the top with the changed slice merged in. Its netlist, SPEF and
       SDC are the signed-off ones.

The slice's SDC counts its port budgets from the mean clock arrival at its
registers, through a procedure of the sign-off command's SDC library, so it
is read where that command is installed.

Late change
-----------

After the late change a parse error ends at the next superframe start, and
the ``RESTART`` register has no effect (demapper interface specification,
section Parse errors). The slice keeps its outline, pins, pin order and
macro placement, and its ``cfg_restart`` pin has no load and no timing arc.
Two of its chains are one flop shorter (230 flops), so the top's chains of
slice ``k`` hold 230 to 232 flops. Everything else at the ports is as
before. The record Late change gives the figures before and after.
