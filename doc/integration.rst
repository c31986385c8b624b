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

The slice's ports are the top's business, but a flat timing run or a change
of the top needs their budgets. They come from the plan's section Corridor:
every slice pin faces a top register up to about 400 um away along the
corridor, so an input is given 77 ps of clock to output, up to 150 ps of
repeated M6 and one 2:1 mux (265 ps with derate, rounded up to 330 ps), and an
output 150 ps of wire, a mux and the landing register's setup (210 ps with
derate, 300 ps given). Like the top's, they count from the mean clock arrival
at the slice's registers.

.. list-table:: Slice port budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay max / min
     - Output delay max / min
   * - ``rst_n``, ``sym_*``, ``cfg_*``, ``rd_*`` inputs
     - func
     - 330 / 0
     -
   * - ``rd_*``, ``sts_*`` outputs
     - func
     -
     - 300 / 0
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - func
     - 330 / 0
     - 300 / 0
   * - Every port
     - shift (10 ns clock)
     - 4000 / 0
     - 4000 / 0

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
     - 361.6 mW, of which 8 x 40.6 mW in the slices (plan: about 400 mW)
     - Whole sign-off run of the top in ``make signoff`` on ``860e376``
   * - One slice on the workload, TT
     - 40.6 mW, of which 24.7 mW in its four SRAMs
     - Whole sign-off run of the slice in the same ``make signoff``
   * - Static drop in one slice
     - 0.42% (2.9 mV) on the worst rail, from its M6 supply pins
     - The same run
   * - Static drop in the top, from the bumps
     - 1.54% (10.8 mV) on the worst rail, feeds as above
     - The top's run above
   * - Idle standard-cell power of one slice
     - 0.16% of its full-load figure
     - The project's idle-power check on the routed slice in the same ``make signoff``
   * - Idle standard-cell power of the block
     - 3.70% (6.19 mW against 167.2 mW of cells, slices included)
     - The project's idle-power check on the top in the same ``make signoff``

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
     - 231 to 251 in the frozen slice, 229 to 251 in the changed one (record
       Restart and reset fixes)
   * - 128 to 155
     - The top's own flops, 28 chains on ``clk`` and ``axi_aclk``
     - At most 300 (record Top placement)

In the RTL the chains are not stitched and ``scan_out`` is low. The chains
and their order exist only in the netlist after layout.

Hand-off
--------

``make handoff`` lays out both levels if they are not built yet, writes the
views below and collects them into ``build/handoff`` with a ``SHA256SUMS``
list. The views come from the same layout stages that ``make signoff``
judges, so for a release they are those of its record (Release 1.1): the GDS,
netlists and SPEF are the signed-off layouts, and the LEF, Liberty and
written SDC are made from them. It stops with ``handoff: FILE is missing or empty`` when a view is
missing or empty. Each view is made again only when the content of its inputs
changes, so on built layouts the whole target takes a few seconds.

.. list-table::
   :header-rows: 1

   * - Folder
     - Views
   * - ``demap_slice``
     - GDS, abstract LEF, Liberty at SS, TT and FF, routed netlist, SPEF, SDC
       for ``func`` and ``shift``
   * - ``demap_top``
     - GDS with the eight slices merged in, abstract LEF, Liberty at SS, TT
       and FF, netlist after the hold ECO (the slices as instances of
       ``demap_slice``), SPEF, SDC for ``func`` and ``shift``
   * - ``eco/demap_slice``
     - The slice after the late change: its ECO database (in the router's own
       format, with the DEF beside it in ``build/eco/demap_slice/eco``), the
       list of edits, the changed chain list and the flow's figures, then GDS,
       LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC as above
   * - ``eco/demap_top``
     - The top on the changed slice: GDS with the changed slice merged in,
       LEF, Liberty at SS, TT and FF, and SDC, written on the changed slice's
       views. Its netlist and SPEF are the frozen ones, since the top's layout
       did not change, and are copied so that the folder stands alone.
   * - ``metal/demap_top``
     - The top after the metal-only change, on the changed slice: its
       database, the list of edits (one row a pin moved) and the flow's
       figures, then GDS with the changed slice merged in, LEF, Liberty at SS,
       TT and FF, netlist, SPEF and SDC as above

.. list-table:: What each view is for
   :header-rows: 1

   * - View
     - Used for
   * - GDS
     - The chip's assembly and its DRC and LVS.
   * - Abstract LEF
     - Placing the block and routing the chip around it.
   * - Liberty at SS, TT and FF
     - Chip timing with the block as a cell: setup at SS, hold at FF, power
       and typical estimates at TT.
   * - Netlist and SPEF
     - Flat timing across the block, gate-level simulation and equivalence.
   * - SDC for ``func`` and ``shift``
     - The block's own budgets and modes, for flat timing and for checking the
       chip's side of each port path.
   * - ECO database and list of edits
     - A further ECO on the changed slice, starting from its routed state.
   * - ``SHA256SUMS``
     - Checking that the hand-off arrived whole.

Block views
~~~~~~~~~~~

The top's abstract is written from its routed database after the hold ECO
(``flow/top/views.tcl``). It has the outline, every signal pin where the
layout has it on the west, east and south edges, and an obstruction over the
whole block on each layer from M1 to M9. The supply pins ``VDD`` and ``VSS``
are the M9 stripes of the block's mesh (46 and 47 stripes, 1.6 um wide and
10 um apart, run north to south), and the chip's bumps land on them. The M8
mesh lies under the M9 obstruction. Chip signals must therefore go around the
block, as they must around a slice inside it. The LEF of the top on the
changed slice is the same file.

Each corner's Liberty model is written in a tool session of its own, with the
kit's views and the slice's view of that corner alone, because with several
corners loaded the fast model got the slow clock-to-output delays. The
session reads the functional constraints without their ``set_driving_cell``
line, since the model writer would otherwise add the clock ports' driver to
every arc, and without derates, which the chip applies once to the model's
arcs. It reads the top's extracted SPEF, so the arcs hold the routed wires.

``check_views.py`` compares each level's LEF and Liberty with its routed DEF
and netlist. It fails on a pin that is missing, has no direction, has other
shapes than in the DEF or does not reach the die's edge, on a supply pin off
its layer, on a layer with wires but no full obstruction, and on a clock
without its clock tree paths. Ports that have no check and no arc in the
model are listed as warnings:

.. list-table::
   :header-rows: 1

   * - View
     - Inputs without a check or an arc
     - Reason
   * - Top, frozen and changed
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_wstrb[3:0]``,
       ``scan_en``
     - The register port takes aligned words and ignores the byte lanes, and
       ``scan_en`` is held low in the functional constraints.
   * - Slice, frozen
     - ``scan_en``
     - Held low in the functional constraints.
   * - Slice, changed
     - ``cfg_restart``, ``scan_en``
     - ``cfg_restart`` has no load after the late change.

Clock insertion
~~~~~~~~~~~~~~~

The chip's clock tree must balance the block's insertion delay against its
own registers. The table gives the rising clock tree paths of the top's
Liberty models (``min_clock_tree_path`` and ``max_clock_tree_path``) at an
input transition of 20 ps, without derates. The shortest path on ``clk`` ends
inside a slice (the slice's pin arrival plus its own tree), and the longest at
a top register. Figures are from the hand-off views written from the layouts
of ``0eb1292``.

.. list-table::
   :header-rows: 1

   * - Clock port
     - Corner
     - Min (ps)
     - Max (ps)
   * - ``clk``
     - SS
     - 342.8
     - 388.5
   * - ``clk``
     - TT
     - 259.8
     - 293.3
   * - ``clk``
     - FF
     - 210.4
     - 238.0
   * - ``axi_aclk``
     - SS
     - 391.2
     - 407.4
   * - ``axi_aclk``
     - TT
     - 295.9
     - 305.2
   * - ``axi_aclk``
     - FF
     - 237.2
     - 244.7

On the changed slice the minimum on ``clk`` is 0.4 to 0.8 ps larger and the
rest is the same. The AXI registers
sit behind a delay chain at the ``axi_aclk`` port that meets the core tree, and
the block is timed with both clocks in phase at its pins, so the difference
between the two ports' figures is the block's own and the chip still delivers
the two clocks in phase (section Clocks).

Constraints
~~~~~~~~~~~

The project's SDC (``constraints/``) stays the source. It counts the port
budgets from the mean clock arrival at each level's registers, through a
procedure of the sign-off command's SDC library. For the hand-off each level's
SDC is read as sign-off reads it, on the routed netlist with its SPEF at the
slow and the fast corner and with clocks propagated, and written out again by
the timer (``flow/common/constraints_out.tcl``). The written files hold every
budget as a number against one reference register and need no procedure library.
The reference register is the one nearest the mean arrival at both corners.

Each written file is then read alone, in a session of its own on the same
netlist and SPEF, and must give the same worst setup and hold slack at both
corners as the source. A warning while either file is read fails the check,
except the expected one for ``axi_aclk`` (its generated clock has no path from
``clk`` inside the block). On the layouts of ``0eb1292`` every level and mode
gave identical slacks:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Slice, func
     - 32.108
     - 27.540
     - 318.770
     - 6.999
   * - Slice, shift
     - 5757.370
     - 116.466
     - 5869.180
     - 50.396
   * - Top, func
     - 34.660
     - 33.348
     - 225.126
     - 11.432
   * - Top, shift
     - 5345.752
     - 36.050
     - 5650.866
     - 11.644
   * - Changed slice, func
     - 32.131
     - 27.620
     - 313.099
     - 6.997
   * - Changed slice, shift
     - 5753.687
     - 125.082
     - 5863.424
     - 50.370
   * - Top on the changed slice, func
     - 34.660
     - 33.348
     - 224.822
     - 11.432
   * - Top on the changed slice, shift
     - 5345.752
     - 36.050
     - 5650.866
     - 11.644

Slacks are in ps, from the timer on the routed netlists, and differ from the
sign-off figures, which come from fresh extraction. In a session with one
corner loaded, as at sign-off, the project's SDC can pick another reference
register than the written file, and the two then differ by that register's
offset from the mean. That case was not measured.

``make handoff-fail`` shows the hand-off and its checks failing on broken
inputs: the top's LEF pointed at a missing file, the changed top's LEF at an
empty one, a slice LEF without ``rd_valid``, and a written slice SDC with a
clock period of 900 ps instead of 912 ps (setup 12 ps worse at both corners).

Late change
-----------

After the late change a parse error ends at the next superframe start, and
the ``RESTART`` register has no effect (demapper interface specification,
section Parse errors). The slice keeps its outline, pins, pin order and
macro placement, and its ``cfg_restart`` pin has no load and no timing arc.
One of its chains is two flops shorter (229 flops), so the top's chains of
slice ``k`` hold 229 to 251 flops (record Restart and reset fixes).
Everything else at the ports is as before.

The table gives both designs side by side from one ``make signoff`` run on
``860e376``. It is made by ``runs/late_change_table.py`` from that run's
sign-off reports, chain lists and flat timing summaries. Slacks are the
functional mode's at sign-off, and the flat row is ``make check-flat`` and
``make eco-check-flat``. The record Late change tells how the change was made.

.. list-table:: The late change before and after
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Cells added, removed, moved
     -
     - 17, 8, 0
     -
     - none (layout kept)
   * - Setup SS (ps)
     - +30.6
     - +30.7
     - +4.1
     - +4.1
   * - Hold SS (ps)
     - +26.3
     - +26.3
     - +27.0
     - +27.0
   * - Setup FF (ps)
     - +325.8
     - +324.9
     - +241.0
     - +240.9
   * - Hold FF (ps)
     - +6.7
     - +6.7
     - +8.4
     - +8.4
   * - Power at TT (mW)
     - 40.64
     - 40.64
     - 361.58
     - 361.60
   * - Static IR drop, worst rail (%)
     - 0.42
     - 0.42
     - 1.54
     - 1.54
   * - Slice chain lengths (flops)
     - 231 to 251
     - 229 to 251
     - 186 to 271 (top's own)
     - the same
   * - Sign-off verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Flat setup SS, hold FF (ps)
     -
     -
     - +17.5, +6.7 (PASS)
     - +17.4, +6.7 (PASS)


Spare cells
-----------

From release 1.1 both levels carry spare cells for later changes in metal.
They stand in islands beside the logic where fixes are most likely, each a
compact cluster with its own tie cells. Every spare is named
``spare_<island>_<kind>_<n>``. The gates' inputs are on the island's tie-low
net ``spare_<island>_tie_lo`` and their outputs are open. The flops are scan
flops (``SDFHx1``) on the clock branch of their island, sinks of the clock
tree and stitched inside the chains of that clock, with D on the tie-low net.
A change therefore wires a flop's D and the loads of its ``QN`` only, never
its clock. Gates and ties are ``dont_touch`` in the databases, so an ECO
script must lift that on the cells and tie nets it rewires.

.. list-table:: Spares by island and kind (census of the routed layouts)
   :header-rows: 1

   * - Kind (cell)
     - Slice ``parse``
     - Slice ``status``
     - Top ``regs``
     - Top ``cfg``
     - Top ``core``
   * - flop (``SDFHx1_ASAP7_75t_L``)
     - 20
     - 20
     - 12 (``axi_aclk``)
     - 20 (``clk``)
     - 20 (core clock)
   * - inv (``INVx1``)
     - 24
     - 24
     - 24
     - 24
     - 24
   * - buf (``BUFx2``)
     - 12
     - 12
     - 8
     - 12
     - 12
   * - nand2, nor2 (``NAND2x1``, ``NOR2x1``)
     - 16, 16
     - 16, 16
     - 12, 12
     - 16, 16
     - 16, 16
   * - and2, or2 (``AND2x2``, ``OR2x2``)
     - 12, 12
     - 12, 12
     - 10, 10
     - 12, 12
     - 12, 12
   * - ao22, aoi22 (``AO22x1``, ``AOI22x1``)
     - 12, 12
     - 12, 12
     - 12, 12
     - 12, 12
     - 12, 12
   * - oai21 (``OAI21x1``)
     - 8
     - 8
     - 8
     - 8
     - 8
   * - xor2, xnor2 (``XOR2x2``, ``XNOR2x2``)
     - 6, 6
     - 6, 6
     - 4, 4
     - 6, 6
     - 6, 6
   * - hold2, hold3 (``HB2xp67``, ``HB3xp67``)
     - 4, 4
     - 4, 4
     - 8, 8
     - 4, 4
     - 4, 4
   * - tielo, tiehi
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
   * - Total
     - 166
     - 166
     - 146
     - 166
     - 166

The islands' centres in the routed layouts (mean place of their spares, um
from the level's origin) are: slice ``parse`` (54.4, 67.5) and ``status``
(83.3, 87.6); top ``regs`` (226.5, 140.3), in the corridor beside the read
path and ``ALARM_MASK``, ``cfg`` (227.3, 149.6) and ``core`` (241.3, 147.0).
The plan's section Spare cells gives the distance from each island to the
registers it serves (``runs/spare_reach.py`` writes that table from the
DEFs).

Gates other than flops and ties are of the RVT flavour. The slice holds 332
spares (every placement of it the same) and the top 478 of its own. The
metal-only change of release 1.1 used nine of ``regs`` (``flop_0``,
``ao22_0``, ``nor2_0`` and ``nor2_1``, ``inv_0``, ``and2_0``, ``or2_0`` to
``or2_2``), which stay named as spares, and moved two loads between the tie
pairs of ``ID``. The plan (section Spare cells) gives how far a spare can
reach at SS, and ``make eco-check-spares`` and ``make metal-check-spares``
compare the spares of a changed layout with those of its start.
