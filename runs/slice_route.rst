Slice clock tree, routing and whole sign-off run
================================================

``make slice-finish`` on commit ``5928910`` takes the placed slice through the
clock tree, routing, GDS and the per-corner views for the top, in about a
minute at 4 threads (detailed routing at 4).

The tree runs from the root clock gate with 169 LVT buffers in five levels
and the clock wire estimated on M5. The four SRAMs were left on the register
tree: given their own buffers they arrived 209 to 212 ps against a register
mean of 208, with 774 hold cells, and left on it 203 to 205 against 204 with
763, so the simpler tree stayed. Hold repair at the slow and fast corners
together uses the kit's HB delay cells for hold only, which took the hold
cells from 1,472 to 774. An incremental route after repair left one track
of overflow at the east SRAM channel's mouth (102 to 104% of what detailed
routing can fill there), so the route runs again in full, which clears it.

.. list-table:: Flow figures (ps)
   :header-rows: 1

   * - Stage
     - SS setup
     - FF setup
     - SS hold
     - FF hold
     - Cell area (um2)
   * - After the tree, before repair
     - +29.0
     -
     -
     - -24.1 (774 endpoints)
     -
   * - After tree repair
     - +27.4
     - +318.4
     - +21.3
     - +5.6
     - 3,505.3
   * - Routed and extracted
     - +30.9
     - +318.8
     - +27.5
     - +7.0
     - 3,539.1

Global-route overflow was 0, detailed routing reached 0 violations in six
iterations, and the router's final check shows no marker: 151,330 um of
wire and 269,803 vias, 26,186 cells at 70.0% utilization.

The whole sign-off run on this layout (``signoff run
signoff/demap_slice.toml -j 8``, about 11 minutes) passed every check but
``record``, which needs ``runs/signoff.csv``:

.. code-block:: text

   slack: setup +37.8 ps (func, SS), hold +6.9 ps (func, FF)
   clocks: latency 185 ps at SS, skew 11.5 ps, clock slew 25.4 ps, port skew 3.8 ps
   power 40.8 mW on the workload run, IR drop 0.47% (limit 1.0%)
   drc: 36 of 110 windows, 15,691 markers in rules that stock blocks also break
   lvs, equiv, rtl, gatesim, coverage, mutants, crossings, structure: pass

Sign-off reads 6.9 ps of hold at FF where the flow read 7.0 once it read the
constraints again on the extracted parasitics (7.1 against 4.7 before). The
router warns that SRAM banks 1 and 2, placed back to back, have pins or
obstructions that meet (DRT-9957); DRC and LVS pass. Figures that depend on
the SRAM rest on its typical-only model and are estimates.

The run was repeated with ``--record`` on commit ``8bae05a`` (``-j 6``, 13.4
minutes), which wrote ``runs/signoff.csv``. Its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  ir            2 of 2 items passed
   PASS  coverage      3 of 3 items passed
   PASS  mutants       2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS demap_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The whole run was repeated on commit ``6c25daa``, from a build folder
rebuilt from the checkout and with the bench that catches more mutants
(``signoff run signoff/demap_slice.toml -j 4 --record``, 26 minutes beside
the top's run). It gave SIGNOFF PASS with the same 21 figures, and the
mutant check caught 28 of 30 and 17 of 20 in control logic. Its survivors
are 8, 103 and 109 (each only keeps a clock gate open), 98 (the packer's
``pack_keep`` without its reset term, seen only if the demapper were
inactive for exactly one clock) and 28 (an accumulator reload while idle,
masked by the fill of 0 at every superframe start).
