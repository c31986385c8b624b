Restart and reset fixes
=======================

Two faults of release 1.1 were seen at the block's ports in RTL simulation
of the top, and both are mended in the RTL of ``ba10fa4``. Each has a sweep
in a bench run that fails on the RTL of release 1.1 and passes on the mended
RTL. Both levels were laid out again from the mended RTL, the late change and
the metal-only change were made again on the new layouts, and all five
configurations were signed off in one ``make signoff`` run.

RESTART in the clock of a superframe start
------------------------------------------

In the frozen slice the parse carry arms its error exit with
``armed <= ~table_start & (armed | restart)`` and leaves the error state on
``table_start & armed``. A ``cfg_restart`` pulse that reached the carry in
the clock of a superframe start was cleared by that start and not yet seen
by the exit, so it took effect at neither start and the slice stayed in its
error state, sending zeros, until ``RESTART`` was written again. With the
alignment cycle sampled at an ``axi_aclk`` edge A, this was a write accepted
at A+2. The exit now also takes the restart of its own clock
(``table_start & (armed | restart)``). The late change removes ``RESTART``,
so the changed slice has no such exit.

The parse error run ends with a ``RESTART`` sweep (6,200 clocks). The
stream is stopped and set up again, and in each of nine trials a no-match
start in payload cycle 20 of superframe ``e`` puts slice ``k`` in its error
state, and the ``RESTART`` write is accepted at an offset from A-2 to A+4 on
the phase of A that reaches it, or at A-24 or A+24. The bench asserts that
each write was accepted in its planned clock, and that the slice's words of
``e+2`` are its payload. On the RTL of release 1.1 the run fails:

.. code-block:: text

   ERROR at 44563.512 ns: RESTART of slice 4 taken at A+2 (clock 48177): superframe 189, two starts on, has 50 wrong words
   FATAL: tb/demap_tb.sv:834: BENCH FAIL: 463 errors in run parse_errors

On the mended RTL the request acts at the first start up to A+2 when A is an
``axi_aclk`` edge and up to A+1 when it is not, and at the second start after
that. Inside 16 clocks of the start the specification allows either start,
so the run accepts either there, and only the offsets A-24 and A+24 fix which
start must act. A design that always acted at the later start would pass it.

Static copies under an AXI reset
--------------------------------

The register block copied ``CODEBOOK``, ``WORDS`` and ``PARITY`` to the core
clock in every cycle. An AXI reset clears ``ENABLE`` and resets these
registers at one edge, and their reset values reached the slices' port
registers two clocks before the cleared ``ENABLE`` had passed the aligner's
output register and the distribution register. The read ports then judged
the superframe leaving at that moment against ``WORDS`` 96 and counted eight
short superframes. The core copies now load only after the copy of
``ENABLE`` has been low for two clocks. Every user of the copies sits behind
one of the active flags that this covers: the slices' decoders, sign
extraction and read ports behind ``sym_active_q``, and the gearbox's word
count behind its own active register. Normal writes could not cause this,
since the static registers refuse writes while ``ENABLE`` is set.

The AXI reset run ends with a sweep of short resets (6,000 clocks). After
the stream is stopped and set up again, ``axi_aresetn`` is held low at
exactly one ``axi_aclk`` edge at each offset from A+29 to A+35 over both
phases, then for two edges from A+31 and from A+32, and ``SHORT_FRAMES`` and
``STATUS`` are read 185 clocks after A. On the RTL of release 1.1 the run
fails:

.. code-block:: text

   ERROR at 4290.504 ns: AXI reset low at 1 axi_aclk edge from A+31 (clock 4529): SHORT_FRAMES reads 8 and STATUS 00000011, expected 0 and 01
   ERROR at 4751.976 ns: AXI reset low at 1 axi_aclk edge from A+32 (clock 5043): SHORT_FRAMES reads 8 and STATUS 00000011, expected 0 and 01
   ERROR at 7093.992 ns: AXI reset low at 2 axi_aclk edges from A+31 (clock 7607): SHORT_FRAMES reads 8 and STATUS 00000011, expected 0 and 01
   FATAL: tb/demap_tb.sv:834: BENCH FAIL: 5 errors in run axi_reset

In the metal-only change's copy the sweep also sets ``ALARM_MASK`` bit 3 and
asserts that ``alarm_lost_word`` stays low. With the register block of
release 1.1 in that copy (its metal-only edits applied) the run fails on the
alarm as well:

.. code-block:: text

   ERROR at 4286.856 ns: alarm_lost_word is 1 after the AXI reset from A+31 with ALARM_MASK 0xF, expected 0
   ERROR at 4751.976 ns: alarm_lost_word is 1 after the AXI reset from A+32 with ALARM_MASK 0xF, expected 0

Most resets fall before the first word of
``n`` leaves, so the sweep catches the fault through the counters and
``STATUS``, not through the words.

The sweeps first ran as two bench runs of their own, with the wider offsets
(25 and 43 trials, 14,119 and 23,057 clocks). Sign-off's design check allows
twelve bench runs and failed the tops on fourteen, and the fourteen took 57 s
together against the 40 s that keeps the gate-level and mutant runs short,
so the sweeps were narrowed to the offsets around the failing clocks and
moved into the two runs. The twelve runs take 17 s under ``make sim-all``.

The hold costs one 2:1 multiplexer on each of the 265 copy registers. The
top synthesized to 18,263 cells against 17,993 in release 1.1.

Layout
------

Both levels were rebuilt from the mended RTL with the committed scripts and
settings, unchanged. The late change's ECO and the metal-only change ran
on the new layouts with their scripts as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``4596c88``)
     - Mended RTL (``860e376``)
   * - Slice synthesis (cells)
     - 23,135
     - 23,002
   * - Slice setup SS, hold FF at sign-off (ps)
     - +40.6, +6.2
     - +30.6, +6.7
   * - Slice chains (flops)
     - 231 to 245
     - 231 to 251 (229 to 251 after the late change)
   * - Late change on the slice
     - 17 cells added, 8 removed, none moved
     - 17 cells added, 8 removed, none moved
   * - Top synthesis (cells)
     - 17,993
     - 18,255
   * - Top cell area (um2)
     - 5,182.7
     - 5,322.6
   * - Top setup SS, hold FF at sign-off (ps)
     - +35.6, +9.9
     - +4.1, +8.4
   * - Top power at TT (mW)
     - 362.87
     - 361.58
   * - Top static IR drop (%)
     - 1.41
     - 1.54
   * - Flat setup SS, hold FF (ps)
     - +38.2, +6.2
     - +17.5, +6.7
   * - Metal-only change
     - 9 spares, no cell added, removed or moved
     - 9 spares, 22 nets rerouted, 1,672,331 instances as before

The top's worst setup path now runs from ``sym_valid`` through its buffer
tree and the enable multiplexer of ``u_symbol_input.sign[214]`` into two hold
cells (HB2xp67 and HB1xp67, 178 ps together) before the register:

.. code-block:: text

   Startpoint: sym_valid (input port clocked by clk)
   Endpoint: u_symbol_input.sign[214]$_DFFE_PP_
     0.8213 v input external delay
     1.0626 ^ _26301_/Y (AO32x1_ASAP7_75t_L)
     1.1517 ^ hold28318/Y (HB2xp67_ASAP7_75t_R)
     1.2410 ^ hold32604/Y (HB1xp67_ASAP7_75t_R)
     0.0041   slack (MET)

The hold cells serve the ``sym_*`` inputs' hold budget. The router's timer
read this path at +4.8 ps after the hold ECO, below the ECO's 10 ps setup
margin, so the hold cells went in before detailed routing took the rest. No
setup ECO was tried, so the 31.5 ps lost against release 1.1 stays open. The
flow's timer read its worst setup at -0.1 ps on the aligner's full-adder
chain, the anomaly listed in the tools' notes; sign-off reads that path well
above +4.1 ps.

Runs
----

The layouts and their slack, size, placement and routing figures were first
read by the sign-off command with ``--only`` and ``--record`` on the working
checkout, each with its own ``--out``, so that ``runs/signoff.csv`` holds the
new layouts' figures (``10e9f05``, ``0875a47``). The cell area and synthesis
count moved 2.7% and 1.5%, the top's setup slack 44.6 ps, and the wire
lengths 2.3% below the slice's and 2.4% above the top's recorded figures.

A first ``make signoff SIGNOFF_RUN_ARGS=--release`` on ``a58041f`` was
stopped after 43 minutes. Its slice runs passed all but the record item, on
the wire length. CI on the same commit then failed the tops' design check,
which allows twelve bench runs, on the fourteen the bench had, so the sweeps
were moved into the parse error and AXI reset runs (``860e376``).

The second run, ``make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=4``
in the working checkout, started at 23:41:08 on ``860e376`` with
``runs/signoff.csv`` as ``0875a47`` commits it (the record runs of the
tops' wire lengths ended during the run's first minutes, long before any
record item read the file). The layout stages were up to date and did not
run again. CI ran beside it for 26 minutes.

.. code-block:: text

   signoff-demap_slice_eco      PASS in 1882 s
   signoff-demap_slice          PASS in 1914 s
   signoff-demap_top_eco        PASS in 7544 s
   signoff-demap_top            PASS in 7582 s
   check-flat                   PASS in 682 s
   SIGNOFF PASS demap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' runs took 126 minutes against 72 in release 1.1, with CI beside
them for part of the time and the bench's runs now taking 43 s in all,
over the 40 s that the sign-off command asks for, so that the gate-level
and mutant runs repeat a longer bench. The mutant draws of the changed
design left the same survivors as before (slice 7, 28, 98, 102, 108; top 95,
97, 101, 106).

The metal-only change's sign-off and checks followed:

.. code-block:: text

   SIGNOFF PASS demap_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   check-scan, check-reset, check-power, check-revision, check-spares of demap_top_metal: PASS
   check-flat-metal: SS func setup 17.4 ps, FF func hold 6.7 ps: PASS
   signoff: 29 items, 0 failed

Its setup and hold read +4.0 and +8.3 ps, its power 361.60 mW and
its static drop 1.54%, and its stage's census found every one of the
1,672,331 instances as before. The whole command took 290 min 33 s.
