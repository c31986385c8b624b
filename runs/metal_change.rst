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

The figures below come from the release run of 1.1 (``make signoff
SIGNOFF_RUN_ARGS=--release`` on ``903c813``, record Release 1.1), whose metal
stage gave the same list of edits, taps and stage reports as the same stage
built on ``903c813`` in the working checkout. The first layout of the change,
on ``e83e3f4`` and in the release candidate on ``2096dfb``, is described at the
end: it failed sign-off on max slew.

The release run of version 1.1 on ``4596c88`` (record Release 1.1, section
Release) built the same metal stage again: its list of edits, its stage
summary and its DEF are byte for byte those of the run on ``903c813``, and
``demap_top_metal`` gave SIGNOFF PASS there with the record item passing.

Edits
-----

The stage found its eight taps by the registers around them and took the
lowest-numbered free spare of each kind. It moved 30 pins, listed in
``edits.tsv`` beside the database (also in the hand-off), and rerouted the 22
nets that gained or lost a pin, the island's tie-low net among them.

.. code-block:: text

   metal: tap mask_load        _18395_
   metal: tap mask_hold        net22934
   metal: tap axi_reset        net8420
   metal: tap write_data3_low  _03638_
   metal: tap short_low        _06559_
   metal: tap mask_select      _18101_
   metal: tap read_data3       _18151_
   metal: tap alarm_next       _19402_
   metal: ID bit 0 moved from u_registers.u_revision.g_bit\[0\].u_high to ...g_bit\[0\].u_low, 1 loads
   metal: ID bit 1 moved from u_registers.u_revision.g_bit\[1\].u_low to ...g_bit\[1\].u_high, 1 loads
   metal: 9 spares used, 22 nets rerouted
   metal: 1675750 instances, every one as before
   drc_markers 0
   electrical_violations 0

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

No hold cell, tie or flop of another island was needed. The ``regs`` island
now stands in the corridor, 13 to 16 um from ``ALARM_MASK`` and beside the
read decode, so the router's total grew only from 1,060,524 um of wire and
463,270 vias after the hold ECO to 1,060,700 um and 463,405 vias: the change
added 176 um of wire and 135 vias, the island's tie-low net included (the
first layout, with the island in the south strip, added 1,368 um).

Timing of the changed paths
---------------------------

The stage times the new ``STATUS.SHORT`` term on its own extraction. The
worst hold path through it, at FF, runs from the new mask flop to
``alarm_lost_word`` with +95.2 ps, and the worst setup path through it, at
SS, from ``u_status.sticky[4]`` (``clk``) to the same register with
+492.6 ps. The crossing from ``clk`` thus holds without padding, because it
joins the ``STATUS.LOST`` path ahead of that path's buffer and long wire to
the alarm register at the south edge. The stage's electrical check found no
pin over a slew, load or fanout limit at either corner. The design's worst
slacks did not move (setup +10.3 ps at SS, hold +11.7 ps at FF, flow
figures), and the sign-off figures of the whole top are in the record
Release 1.1.

Frozen figures
--------------

In the release run on ``903c813`` the sign-off command's ``frozen`` check of
``demap_top_metal`` against the routed top passed, with base layers, pins,
pin order and outline kept, and so did every other item but the record,
which had no row yet (record Release 1.1):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

The command counts 25 nets rerouted where the stage rerouted 22, because the
detailed router also moved wires of neighbouring nets (43 in the first
layout, whose wires ran 130 um). The spare census of the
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

The read decode ``_18101_`` (an ``AND3x1``) and the mask's hold term
``_18396_`` (an ``INVx1``) are driven by small cells of the register block in
the corridor, at y 128 to 146 um, and the change hung on each of them a wire
to the ``regs`` island, which stood in the south strip at y 15 um, 130 um
away. The stage timed setup and hold through the new term but did not read
its electrical report, and it may add or size no cell. The other items of that
configuration that had ended passed, frozen with 0 cells added, removed,
resized or moved among them.

Cause and fix
-------------

The plan meant the ``regs`` island to stand at the corridor's south edge
beside the register block. Its centre is the mean place of the AXI slave's
and the alarms' registers, and it falls on slice 4. In the first work tree of
the spares the nearest clear place lay north of the slice; once the top's
pins were held at their 1.0 places, the slave's port registers moved into the
south strip, the centre moved south with them, and the clearance rule then
chose the south strip. No check looked at where the island ended up.

Two changes followed. ``TOP_SPARE_SHIFT_regs = 0 70`` moves the centre 70 um
north, and the clearance rule sets the island just above slice 4's edge, in
the corridor beside the read path (plan, section Spare cells). The metal
stage now reads its own electrical report after extraction and stops if any
pin at either corner breaks a slew, load or fanout limit, removing its
database. On the candidate's layout the stage now fails as sign-off did:

.. code-block:: text

   spare_regs_and2_0/A                   320.00  442.62 -122.62 (VIOLATED)
   _29371_/B2                            320.00  440.35 -120.35 (VIOLATED)
   ...
   _29626_/Y                             320.00  361.47  -41.47 (VIOLATED)
   Error: metal_eco.tcl, 467 metal: 9 pins break a slew, load or fanout limit (reports/electrical.txt)

On the new layout it passes with no violation, and the tap on the hold term
is now ``net22934``, the output of a second inverter of the load that repair
had added (``rebuffer22962``), 20 um from the island; the read decode's
``AND3x1`` now drives 12 um of new wire to it instead of 130 um.
