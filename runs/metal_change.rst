Metal-only change
=================

The first metal-only change of the top adds ``ALARM_MASK`` bit 3, which lets
``STATUS.SHORT`` raise ``alarm_lost_word``, and moves ``ID`` to
``0x50534D02`` (patches in ``eco/metal``). It is made by
``flow/metal/metal_eco.tcl`` (``make metal-eco``) on the routed database of
the top after its hold ECO, which is also the late-changed top's, by wiring
spare cells of the ``regs`` island and the revision ties. The plan (section
Metal-only change) gives the worked netlist and the taps.

What was run
------------

``make THREADS=4 synth-slice slice-finish synth-top top-finish eco metal``
on ``e83e3f4``, then the sign-off command on ``demap_top_metal`` with
``--only frozen,structure,crossings,equiv`` and its design and bench groups
on their own (``--out`` folders of their own), and the own checks
``metal-check-layout-revision``, ``metal-check-spares``, ``metal-check-scan``
and ``metal-check-reset``. The same stage ran again in the release run of
1.1 from an empty build, with the same list of edits; its sign-off figures
are in the record Release 1.1.

Edits
-----

The stage found its eight taps by the registers around them and took the
lowest-numbered free spare of each kind. It moved 30 pins, listed in
``edits.tsv`` beside the database (also in the hand-off), and rerouted the 22
nets that gained or lost a pin, the island's tie-low net among them.

.. code-block:: text

   metal: tap mask_load        _18395_
   metal: tap axi_reset        net8425
   metal: tap short_low        _06559_
   metal: tap alarm_next       _19402_
   metal: ID bit 0 moved from u_registers.u_revision.g_bit\[0\].u_high to ...g_bit\[0\].u_low, 1 loads
   metal: ID bit 1 moved from u_registers.u_revision.g_bit\[1\].u_low to ...g_bit\[1\].u_high, 1 loads
   metal: 9 spares used, 22 nets rerouted
   metal: 1679822 instances, every one as before
   drc_markers 0

.. list-table:: Spares used, all from the ``regs`` island (``axi_aclk`` flops)
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_regs_flop_0``
     - ``ALARM_MASK[3]``, stored as its complement on ``QN``
   * - ``spare_regs_ao22_0``, ``spare_regs_nor2_0``
     - next state of the bit (load enable, write data bit 3, synchronous reset)
   * - ``spare_regs_inv_0``, ``spare_regs_and2_0``, ``spare_regs_or2_0``
     - read-back under the ``ALARM_MASK`` decode, ORed into read data bit 3
   * - ``spare_regs_or2_1``, ``spare_regs_nor2_1``, ``spare_regs_or2_2``
     - ``STATUS.SHORT`` and bit 3, joined to the ``STATUS.LOST`` term ahead of
       the alarm register's buffer

No hold cell, tie or flop of another island was needed. The router's total
grew from 1,054,154 um of wire and 453,120 vias after the hold ECO to
1,055,522 um and 453,372 vias, so the change added 1,368 um of wire and 252
vias. That includes the island's tie-low net, which is routed again to the
pins left on it.

Timing of the changed paths
---------------------------

The stage times the new ``STATUS.SHORT`` term on its own extraction. The
worst hold path through it, at FF, runs from the new mask flop to
``alarm_lost_word`` with +143.9 ps, and the worst setup path through it, at
SS, from ``u_status.sticky[4]`` (``clk``) to the same register with
+270.3 ps. The crossing from ``clk`` thus holds without padding, because it
joins the ``STATUS.LOST`` path ahead of that path's buffer and long wire to
the alarm register at the south edge. The design's worst slacks did not move
(setup +36.5 ps at SS, hold +10.1 ps at FF, flow figures), and the sign-off
figures of the whole top are in the record Release 1.1.

Frozen figures
--------------

The sign-off command's ``frozen`` check of ``demap_top_metal`` against the
routed top passed, with base layers, pins, pin order and outline kept:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 43

The command counts 43 nets rerouted where the stage rerouted 22, because the
detailed router also moved wires of neighbouring nets. The spare census of the
changed top against the routed one passes (478 spares in 3 islands on both,
every spare flop on its clock net), and ``ID`` traces to the opposite ties of
bits 0 and 1 (``REVISION PASS 0x02``).

Not checked
-----------

Only the paths through the ``STATUS.SHORT`` term are reported by the stage.
The mask register's own paths and the read-back are timed by the sign-off
command's slack check with every other path, and not reported apart.

Sign-off of the release candidate
---------------------------------

In the release candidate's run on ``2096dfb`` (record Release 1.1 candidate)
``demap_top_metal`` failed its electrical check at SS on nine pins:

.. code-block:: text

   spare_regs_and2_0/A     0.320000    0.451236   -0.131236 (VIOLATED)
   _29371_/B2              0.320000    0.446225   -0.126225 (VIOLATED)
   ...
   spare_regs_ao22_0/B2    0.320000    0.366891   -0.046891 (VIOLATED)
   _29626_/Y               0.320000    0.360828   -0.040828 (VIOLATED)

The read decode ``_18101_`` and the mask's hold term ``_18396_`` are driven
by small cells of the register block, and the change added the wire to the
island 45 um north to each of them. The stage timed setup and hold through the
new term but did not check slew, and it may add or size no cell. So the
change does not meet from these spares as tapped, and it stays out of the
release. The other items of that configuration that had ended passed,
frozen with 0 cells added, removed, resized or moved among them.
