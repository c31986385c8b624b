Trial synthesis and the choice of L
===================================

The longest codeword length ``L`` sizes the 64 codeword decoders and the start
resolution, so the plan left it open between 3 and 6 and asked for the value
that brings the slice nearest 22,000 cells at its first synthesis. We
synthesized ``demap_slice`` at the slow corner with LVT and RVT cells for each
``L``, generating the codebook package for that ``L`` with
``model/gen_codebook_pkg.py --longest N`` and running ``make synth-slice``
into a scratch folder. The RTL was that of commit ``c3e7ffe``.

.. list-table::
   :header-rows: 1

   * - ``L``
     - Cells
     - Flops
     - Area (um2)
     - Unbuffered worst slack, ideal clock (ps)
   * - 3
     - 16,524
     - 3,515
     - 5,036
     - -59
   * - 4
     - 18,926
     - 3,545
     - 5,292
     - -99
   * - 5
     - 23,139
     - 3,699
     - 5,758
     - -117
   * - 6
     - 28,795
     - 3,769
     - 6,364
     - -80

``L = 5`` is 1,139 cells from 22,000 and ``L = 4`` is 3,074 away, so we set
``L = 5``. Synthesis's own layout estimate met 912 ps at every ``L``; the
negative figures above are before buffering and with wires by fan-out only.
The specification's codebook tables, the model's cases and the bench follow
``L = 5``.

An earlier sweep on the first datapath RTL gave 16,300, 18,924, 22,982 and
28,805 cells and the same choice. In that RTL the tables indexed by the entry
offset had ``L`` entries, so at ``L = 5`` the netlist's value past entry 4
was undefined, synthesis warned (SV-276) and the equivalence check of the
slice netlist against the RTL was inconclusive. Padding those tables to a
power of two made it prove in 7 s.

The top synthesized at 24,079 cells and 9,928 flops with the slices as black
boxes, well above the plan's 16,000 cells and 6,700 flops. The frame aligner
delays the whole symbol bus by its two decision stages (3,072 flops); the
record of the top's placement follows that up.
