Demapper plan
=============

The demapper turns the shaped symbol stream of one optical carrier back into
OTUC8 payload. Every clock the FEC decoder hands us 128 dual-polarization
symbols, 1,536 bits in all. The top finds the superframe and gives each of
eight slices its own fixed group of 16 symbols. A slice drops the parity
signs, parses its 64 amplitude indices as prefix-free codewords, packs the
payload bits and the data signs into 256-bit words and keeps them in its
reassembly buffer. The top's gearbox reads the eight buffers in superframe
order and sends up to three words per clock to the framer. The DSP has two
demappers, one per carrier.

The block has two partitions. ``demap_slice`` is hardened once and placed
eight times (``u_slice_0`` to ``u_slice_7``), and ``demap_top`` holds
everything else. The kit is ASAP7, the core clock is 1.096 GHz and the buffer
is built from the kit's ``fakeram_256x64`` SRAM. What the block shows at its
ports and registers is given in the demapper interface specification, and
this plan does not repeat it.

Framing and rates
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core clock
     - 1.096 GHz, period 912 ps (0.912 ns in the constraints)
   * - Symbols per clock
     - 128, which is the 140.3 GBd symbol rate divided by 1.096 GHz
   * - Input bits per clock
     - 1,536 (``sym_amp`` 1,024 and ``sym_sign`` 512)
   * - One slice per clock
     - 16 symbols, that is 64 amplitude indices (128 bits) and 64 signs
   * - Superframe
     - 256 valid clocks, cycle 0 for alignment and cycles 1 to 255 for payload
   * - Words per slice and superframe
     - ``W`` from the ``WORDS`` register, 0 to 96
   * - Output per superframe
     - ``8W`` words in ``ceil(8W/3)`` clocks
   * - Output rate at ``W`` = 96
     - 768 bits every clock, 768 × 1.096 GHz = 841.7 Gb/s
   * - Buffer per slice
     - 256 words of 256 bits, two halves of 128 words

At ``W`` = 96 a slice must deliver 96 × 256 = 24,576 bits per superframe,
which is 96.4 bits per payload cycle. The eight slices give
8 × 24,576 = 196,608 bits per 256 clocks, exactly 768 bits per clock. The
gearbox can thus send a full column every clock, and the output never pauses.

Clocks with ``sym_valid`` low count for nothing. The transmitter ends every
superframe on a codeword boundary and starts its parity pattern again at the
next one, so each superframe is parsed on its own. Stream bits beyond
``256W`` are filler. The rules for the stream and the words are in the
demapper interface specification, sections Framing and Payload.

Slice
-----

A slice is about 22,000 cells and four ``fakeram_256x64`` macros, which sit
side by side and share one address to form one buffer of 256 words by 256
bits. The pipeline runs in data order:

1. Port registers take every ``sym_``, ``cfg_`` and ``rd_`` input. Every slice
   input comes from a register in the top, and every output leaves from a
   register.
2. The window holds one payload cycle back. Because decoding a cycle needs the
   first ``L - 1`` amplitudes of the next one, a cycle is decoded in the clock
   in which its successor enters. Cycle 255 has no successor in its superframe
   and is decoded one clock after it enters, in the slot that the next
   alignment cycle leaves free. The decoders therefore never see two cycles in
   one clock.
3. Sixty-four codeword decoders, one per amplitude position, match the ``L``
   amplitudes from their position against the selected codebook. Each gives
   the codeword length and its payload bits, or no match.
4. Start resolution works without the carry. The 64 positions form 16 groups
   of four. For every group and every entry offset we compute the exit offset
   and whether a no-match start is hit, and a four-level prefix tree composes
   the groups. The cycle is reduced to a small table indexed by the entry
   offset, holding the exit offset, the error flag and the start marks of all
   64 positions.
5. The parse carry is the one-cycle loop. It holds the entry offset
   (0 to ``L - 1``), the parity quarter (0 to 3) and the error state. Its next
   value is a lookup in the table of step 4, which leaves only a register, a
   small multiplexer and the clear and hold terms in the loop. The same
   register selects the start marks for step 6.
6. Compaction takes a prefix sum of the payload lengths over the start
   positions, which gives every codeword its offset, and a shift network packs
   the amplitude payload of the cycle. The sign extractor drops the signs
   marked in the current quarter of ``cfg_parity`` and packs the data signs
   behind the amplitude payload. At ``L`` = 4 a cycle gives at most 83
   amplitude bits and 64 signs.
7. The word packer appends the cycle's bits to a 256-bit accumulator and
   numbers the complete words. Words from ``W`` on are filler and are dropped.
   At the end of a superframe an incomplete last word is dropped as well.
   Nothing is written to pad a short superframe.
8. The reassembly buffer is a single-port memory used at double width with
   alternating write and read, the scheme described in Flexible FFT processor
   (NORCHIP 2002), section Bit width and memories. Even clocks write one
   256-bit word and odd clocks read one. Each side thus moves 128 bits per
   clock against a need of 96.4. A one-word holding register covers the wait
   for the write slot. Word ``j`` of a superframe goes to address
   ``128 × half + j``, where ``half`` arrives with the superframe start. Each
   half keeps a count of the words written into it.
9. The read port is a two-word FIFO in flops, refilled on read clocks and
   emptied by ``rd_pop``. ``rd_data`` comes straight from a flop. A read
   beyond the written count returns a zero word without an SRAM access, and a
   pop that finds the FIFO empty is an underflow, counted as a lost word.

Slice ports
~~~~~~~~~~~

All pins are on the corridor edge, inputs on its west half and outputs on its
east half.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, gated at the slice root.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous. It arrives one clock after the
       top's own reset.
   * - ``sym_active``
     - in
     - 1
     - The demapper is active (Lock and ``ENABLE``). On lock it rises in
       the clock that carries the ``sym_sf_start`` of the lock cycle.
   * - ``sym_valid``
     - in
     - 1
     - A payload cycle of this slice's group.
   * - ``sym_sf_start``
     - in
     - 1
     - The alignment slot, in which a superframe starts. Never high together
       with ``sym_valid``.
   * - ``sym_half``
     - in
     - 1
     - Buffer half of the superframe that starts, valid with
       ``sym_sf_start``.
   * - ``sym_amp``
     - in
     - 128
     - Amplitude indices of the group, dimension ``d`` at ``[2d+1:2d]``.
   * - ``sym_sign``
     - in
     - 64
     - Signs of the group.
   * - ``cfg_codebook``, ``cfg_words``, ``cfg_parity``
     - in
     - 2, 7, 256
     - Configuration, broadcast to all eight slices and static while active.
   * - ``cfg_restart``
     - in
     - 1
     - One-clock pulse for a ``RESTART`` write to this slice's bit. One net
       per slice.
   * - ``rd_sf_start``
     - in
     - 1
     - The read of a superframe begins. A strobe ahead of that superframe's
       pops.
   * - ``rd_half``
     - in
     - 1
     - Half to read, valid with ``rd_sf_start``.
   * - ``rd_pop``
     - in
     - 1
     - Take the head word at the end of this clock.
   * - ``rd_data``
     - out
     - 256
     - Head word of the read FIFO.
   * - ``rd_valid``
     - out
     - 1
     - The read FIFO holds a word.
   * - ``sts_parse_error``, ``sts_lost_word``, ``sts_short_frame``
     - out
     - 1 each
     - Registered one-clock event pulses.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan shift enable and the slice's 16 chains.

Read port contract
~~~~~~~~~~~~~~~~~~

The gearbox and the read port meet on three rules. The two delays are set in
the RTL package (``demap_pkg``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Meaning
   * - ``READ_START_DELAY``
     - 32 clocks
     - The ``rd_sf_start`` for superframe ``n`` reaches the slice 32 clocks
       after the ``sym_sf_start`` of superframe ``n+1`` did.
   * - ``FIRST_POP_DELAY``
     - 8 clocks
     - The first pop of a superframe comes at least 8 clocks after its
       ``rd_sf_start``.
   * - Pop spacing
     - 2 and 5 clocks
     - Pops to one slice are at least 2 clocks apart, and any two consecutive
       gaps add up to at least 5 clocks.

The spacing follows from the schedule. Slice ``s`` is popped at sequence
entries ``s``, ``s+8``, ``s+16`` and so on, and entry ``e`` leaves in clock
``e div 3``. Consecutive pops are therefore 8/3 clocks apart on average, with
gaps of 2 or 3 clocks and pairs of gaps of 5 or 6. The buffer gives one read
every two clocks, and the two FIFO entries cover the short gaps.

Note that at ``W`` = 96 with ``sym_valid`` every clock, the ``rd_sf_start``
of superframe ``n+1`` arrives while words 93, 94 and 95 of superframe ``n``
are still to be popped. Counted from the first pop of ``n``, its last pops to
a slice fall in clocks 248 to 255, and the next ``rd_sf_start`` comes in clock
256 − 8 = 248. The read port must therefore finish the ``W`` words of the
superframe in progress and then start on the new one. Dropping the FIFO at
``rd_sf_start`` would lose three words per slice in every superframe of
sustained traffic.

Parse errors
~~~~~~~~~~~~

A parse error is a start whose ``L`` amplitudes match no codeword, or a head
codeword that would run past payload cycle 255. The slice pulses
``sts_parse_error`` and enters its error state, in which it appends nothing
and writes nothing. Words completed before the cycle of the error stay in the
buffer, and the rest of the superframe reads as zeros and is counted as
short.

In the frozen design the error state ends at a superframe start, once a
``RESTART`` write for that slice has armed the exit. A ``cfg_restart`` pulse
arms the exit only while the slice is in its error state. The arm is cleared
at every superframe start, so a restart written while the slice parses
normally has no effect. The start used here is the copy that travels with its
slot down to the carry stage, which puts the exit exactly at a superframe
boundary. An error found in payload cycle 255 is taken before the next
superframe starts. With no gap after cycle 255, its decode shares the clock of
the next alignment slot, the error set and the start reach the carry together,
and the set wins. That superframe is lost too, as the demapper interface
specification, section Parse errors, states. The late change below changes
this corner.

A ``CODEBOOK`` and ``PARITY`` setting that breaks the local-rate bound can
complete words faster than the buffer takes them. A complete word that finds
the holding register still full is lost and counted. Because every
superframe has its own half and word addresses, a lost word never moves later
words.

Resync
~~~~~~

A slice works only while ``sym_active`` is high. When it falls (lock dropped,
``ENABLE`` cleared or a reset), the slice discards its window, carry, error
state, partial word, written counts, holding register and read FIFO. With
nothing left busy, its root clock gate closes. When ``sym_active`` rises again
the slice waits for the next ``sym_sf_start``. On lock that is the alignment
slot of the lock cycle itself, which arrives together with the rising
``sym_active``. On an enable in mid-superframe it is the next alignment cycle.
The gearbox reads a superframe only if its start reached the slices while they
were active. Its first read therefore begins at the second superframe start
after the rise, counting the alignment slot of the lock cycle as the first.
The demapper interface specification, section Resync, gives the rules seen
from outside.

Codebooks and the local-rate bound
----------------------------------

Every codebook has one fill codeword, a single amplitude 0 that carries the
bit 0, and ``2^(m-1)`` head codewords of ``L`` amplitudes that carry
``m = L - 2 + b`` bits in codebook ``b``. The rule, the energy order and the
tables are in the demapper interface specification, section Codewords. For
example, codebook 1 at ``L`` = 4 has the fill ``0`` and the heads ``1000``,
``1001``, ``1010`` and ``1100``, which carry ``100``, ``101``, ``110`` and
``111``.

The buffer takes one 256-bit word every two clocks. It keeps up without a
queue because the transmitter never puts more than 256 stream bits into two
consecutive payload cycles, counting a head codeword in the cycle where it
starts. Two words then never complete in consecutive clocks, because
completing word ``k`` in cycle ``t`` and word ``k+1`` in cycle ``t+1`` would
need more than 256 bits in those two cycles. One holding register and the
alternating write slot are therefore enough.

Over two cycles the amplitude payload is at most ``A`` bits and the data signs
are 128 less the ``p`` parity ones in the two quarters. The bound holds when
``A + 128 - p`` is at most 256, that is when ``p`` is at least ``A - 128``.
For codebook 3 at ``L`` = 4, the worst case is 31 heads at positions 0 to 123
(155 bits), fills at 124 to 126 (3 bits) and a head at 127 that runs into the
next cycle (5 bits), so ``A`` = 163 and ``PARITY`` needs at least 35 ones in
every two adjacent quarters.

The table is printed by the model's codebook module. "Codewords" counts the
fill with the heads, and the mean rate assumes fill and head codewords equally
often.

.. list-table:: Codebooks by longest codeword length
   :header-rows: 1

   * - ``L``
     - Codebook
     - Codewords
     - Worst amplitude bits in two cycles
     - Least parity ones in two quarters
     - Mean bits per amplitude
   * - 3
     - 0
     - 2
     - 128
     - 0
     - 0.5
   * - 3
     - 1
     - 3
     - 129
     - 1
     - 0.75
   * - 3
     - 2
     - 5
     - 130
     - 2
     - 1.0
   * - 3
     - 3
     - 9
     - 173
     - 45
     - 1.25
   * - 4
     - 0
     - 3
     - 129
     - 1
     - 0.6
   * - 4
     - 1
     - 5
     - 130
     - 2
     - 0.8
   * - 4
     - 2
     - 9
     - 131
     - 3
     - 1.0
   * - 4
     - 3
     - 17
     - 163
     - 35
     - 1.2
   * - 5
     - 0
     - 5
     - 130
     - 2
     - 0.667
   * - 5
     - 1
     - 9
     - 131
     - 3
     - 0.833
   * - 5
     - 2
     - 17
     - 132
     - 4
     - 1.0
   * - 5
     - 3
     - 33
     - 158
     - 30
     - 1.167
   * - 6
     - 0
     - 9
     - 131
     - 3
     - 0.714
   * - 6
     - 1
     - 17
     - 132
     - 4
     - 0.857
   * - 6
     - 2
     - 33
     - 133
     - 5
     - 1.0
   * - 6
     - 3
     - 65
     - 155
     - 27
     - 1.143

The demapper interface specification fixes ``L`` = 4 (``LONGEST``). The
specification accepts 3 to 6 and only the trial syntheses use the other rows.
Note that ``L`` is not only a sizing knob, because it changes the codebooks on
the line and so the interface specification too.

``W`` is set for the line rate. As an example at ``L`` = 4, with the reset
``PARITY`` (32 parity signs per quarter and 32 data signs per cycle) and the
even mix above, a superframe carries ``255 × (64 × rate + 32)`` stream bits:

.. list-table:: Example stream lengths at the reset ``PARITY``
   :header-rows: 1

   * - Codebook
     - Stream bits per superframe
     - Whole words
   * - 0
     - 17,952
     - 70
   * - 1
     - 21,216
     - 82
   * - 2
     - 24,480
     - 95
   * - 3
     - 27,744
     - 108, so ``W`` = 96 is reached

A ``W`` above the stream length gives short superframes with zero words.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - Symbol input
     - ``clk``, ungated
     - Port registers for the 1,537 ``sym_`` inputs, loaded when
       ``sym_valid`` is high.
   * - Frame aligner
     - ``clk``, gated
     - Hunt, Confirm and Lock, the superframe position and count, the carrier
       timeout, ``sym_active`` and the LOF event.
   * - Distribution
     - ``clk``, gated
     - One register stage beside each slice column for the group's 192 bits
       with its valid, start, half and active bits.
   * - Gearbox
     - ``clk``, gated
     - ``rd_sf_start``, ``rd_half`` and the pops on the fixed schedule, the
       landing registers, the lane multiplexers and the ``col_`` output
       registers.
   * - Configuration copies
     - ``clk``, ungated
     - Core-domain copies of ``ENABLE``, ``CODEBOOK``, ``WORDS`` and
       ``PARITY``, and the ``cfg_restart`` pulses.
   * - Status counters
     - ``clk``, ungated
     - ``PARSE_ERRORS``, ``LOST_WORDS``, ``SHORT_FRAMES``, ``SUPERFRAMES``
       and the sticky status bits.
   * - Register block
     - ``axi_aclk``
     - The AXI4-Lite slave and the register map.
   * - Alarms
     - ``axi_aclk``
     - ``alarm_lof``, ``alarm_parse`` and ``alarm_lost_word``.
   * - Root clock gate
     - ``clk``
     - Gates the aligner, distribution and gearbox.
   * - Reset stage
     - ``clk``
     - Retimes ``rst_n`` once before it crosses the corridor to the slices.

The aligner follows the demapper interface specification, section Aligner
states. It compares 192 bits with up to three differences allowed, as a
pipelined popcount over two stages. The alignment slot of the lock cycle and
the rising ``sym_active`` must reach the slices in the same clock. The
data path and the lock decision are therefore lined up before the
distribution stage.

The gearbox reads superframe ``n`` on a fixed schedule that starts with the
``rd_sf_start`` of ``n``. In output clock ``c`` lane ``i`` carries sequence
entry ``3c + i``, which is word ``(3c + i) div 8`` of slice
``(3c + i) mod 8``. Clock 0 carries word 0 of slices 0, 1 and 2, clock 1 that
of slices 3, 4 and 5, and clock 2 that of slices 6 and 7 with word 1 of slice
0. A popped word lands in a register at the end of the pop clock, and the next
clock an 8:1 multiplexer per lane takes it to the output registers. With
``W`` = 96 the gearbox reads three words every clock and never waits.

Events from the slices are one-clock pulses, and a pulse can fall between two
``axi_aclk`` edges. They are therefore counted in the core domain, and the
register block reads the counts. ``axi_aclk`` is generated from ``clk``, so
the configuration reaches the core domain, and the counts reach the register
block, as ordinary single-cycle synchronous paths without synchronizers. The
configuration is broadcast to all eight slices, except ``cfg_restart``, which
is one net per slice.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Description
   * - ``clk``
     - 912 ps
     - Core clock at both levels.
   * - ``axi_aclk``
     - 1,824 ps
     - Made outside the block at half the core clock, rising with every
       other rising edge of ``clk``. In the constraints it is a clock
       generated from ``clk`` by two. Top only.
   * - Shift
     - 10 ns
     - Both clocks at 100 MHz from the tester, with ``scan_en`` high.

Both resets are active low and synchronous, ``rst_n`` with ``clk`` and
``axi_aresetn`` with ``axi_aclk``, and either can be asserted alone. What each
does is given in the demapper interface specification, section Clocks and
resets. The modes are ``func`` and ``shift``. Every flop is a scan flop, and a
chain holds at most 300 flops of one clock domain inside one partition.

Clock gating follows the idea of gating idle stages described in Flexible FFT
processor (NORCHIP 2002), section Architecture. There is one gate at the root
of each slice and one at the root of the top's core datapath, each an
integrated clock gate cell behind a wrapper with ``scan_en`` on its test
enable. The gate latches its enable while ``clk`` is low, and an enable that
settles during a clock opens the edge that ends it. No gated flop may need its
clock in the cycle in which its own gate's enable is computed. Every wake
therefore comes one cycle ahead of the data.

* The slice enable is the raw ``sym_active`` pin, the registered
  ``sym_active``, the datapath's busy term and the buffer and read port's busy
  term. Because ``sym_active`` rises with the first ``sym_sf_start``, the
  port registers are clocked at the edge that captures that start.
* The top's input registers stay on the ungated clock with ``sym_valid`` as
  their load enable. The top's gate opens from the registered valid, the Lock
  and Confirm states and the gearbox's busy term. The carrier timeout counter
  sits behind this gate, which the Lock and Confirm terms hold open while it
  counts.
* Every root enable is also forced on while its reset is asserted and for one
  clock after, so a synchronous reset reaches every gated flop.

Because the gate's clock arrives before the register tree, an enable launched
at the leaves loses the insertion delay. The logic into each root gate is kept
short and placed beside the gate, and its timing is budgeted below.

Floorplan
---------

The top is about 450 by 285 um (1.58:1). A horizontal corridor about 70 um
high runs west to east through the middle. Four slices sit south of it in
orientation R0 and four north of it mirrored (MX), and all eight face the
corridor with their pin edge. Slice 0 is the west slice of the south row,
slice 1 is the one above it and so on by column. Slice ``k`` thus lies in
column ``k div 2``. Slices in a row are 8 um apart, which keeps 4 um inside
the specification's 12 um limit for plain channels. The two rows span
4 × 92 + 3 × 8 = 392 um, which leaves about 58 um at the two ends, the larger
part to the gearbox at the east end. Vertically 96 + 70 + 96 = 262 um leaves
about 23 um for a strip along the south edge.

The symbol pins enter the west end of the corridor, where the input registers
and the aligner sit. Each slice's group is registered again beside its
column. Slice words come back into the corridor and run east to the gearbox
and output registers, and the column pins leave on the east edge. The
register block, the alarms and the scan pins sit in the south strip and reach
the corridor over the south slices on M7.

A slice is about 92 by 96 um. Its pin edge faces the corridor, which is its
north edge in R0, with input pins on the west half and output pins on the east
half. The decoders sit beside the input pins and the parse carry in the
middle, with spare cells around it for the late change. Compaction and the
packer lead to the four SRAMs along the far edge. The macros (16.72 by 42 um,
pins on their west edge on M4) stand in two facing pairs, MY and R0, and each
pair shares one channel for its pins. Together they take 66.9 um of the 92 um
width and 42 um of the height, which leaves about 54 um of rows above them.
The read port sits under the output pins.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - Top, west
     - ``sym_valid``, ``sym_amp``, ``sym_sign``
     - 1,537
   * - Top, east
     - ``col_data``, ``col_valid``, ``col_sf_start``
     - 772
   * - Top, south
     - ``s_axi_*``, ``alarm_*``, ``scan_*``, ``axi_aclk``, ``axi_aresetn``,
       ``clk``, ``rst_n``
     - 426
   * - Slice, west half of the corridor edge
     - ``clk``, ``rst_n``, ``sym_*``, ``cfg_*``, ``rd_sf_start``,
       ``rd_half``, ``rd_pop``, ``scan_en``, ``scan_in``
     - 484
   * - Slice, east half of the corridor edge
     - ``rd_data``, ``rd_valid``, ``sts_*``, ``scan_out``
     - 276

The top's ``clk`` and ``rst_n`` enter near the middle of the south edge, so
the clock root can sit at the centre of the corridor.

Slices route M1 to M6 and have their supply pins on M6. The top routes signals
up to M7, and M7 is its only layer over the slices. Power runs on M8 and M9 as
a mesh over the whole top and drops onto the slices' M6 straps. The top is fed
from a bump array on M9, which the IR analysis takes as its sources, with the
feeds about 30 um apart per rail and each spread under its bump. The 3% IR
limit per rail is divided into 1.0% in the slice and 2.0% in the top, since the
drops add. Each SRAM is taken at 3 mW.

Budgets
-------

Every figure in this section is a plan estimate made before synthesis. Where
a run measures one, the measured figure is added beside it with the run's
name.

Stage
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
   * - Clock period
     - 912 ps
   * - Setup uncertainty
     - −30 ps
   * - Clock to output, ``SDFHx1`` LVT at SS
     - −77 ps
   * - Setup, ``SDFHx1`` LVT at SS
     - −25 ps
   * - Left before derate
     - 780 ps
   * - Left after the 5% derate (780 × 0.95)
     - 741 ps, or 707 ps with RVT flops (105 and 33 ps)
   * - Planned logic and wire per stage
     - 650 ps
   * - Left for skew, the clock-path derate and placement
     - 91 ps

Flops and clock buffers are LVT. 650 ps is roughly 12 to 14 simple gate
levels. A 64-way prefix or a 256-bit shift network therefore takes several
stages.

Corridor crossing
~~~~~~~~~~~~~~~~~

A corridor wire runs up to about 400 um, from the input stage to column 3 or
from column 0 to the gearbox. On M6 (11.9 ohm and 0.18 fF per um) that is
4.7 kohm and 70 fF, and 0.5 × 4.7 kohm × 70 fF gives about 165 ps unrepeated,
or 100 to 150 ps repeated at SS. A crossing with its launching flop, setup and
uncertainty thus takes 77 + 165 + 25 + 30 = 297 ps. Every corridor crossing is
a stage of its own, with at most a 2:1 multiplexer on it. The slices then see
the same port timing in all eight placements, whatever their column.

Corridor wires and height
~~~~~~~~~~~~~~~~~~~~~~~~~

About 3,600 wires cross the array (8 × 192 in and 8 × 256 out), with about 270
configuration nets (265 broadcast and 8 restart nets) and a few control nets
per slice. The wires on a vertical cut of the corridor depend on where it
falls.

.. list-table::
   :header-rows: 1

   * - Cut
     - Group inputs
     - Read words
     - Wires
   * - West of column 1
     - 6 × 192
     - 2 × 256
     - 1,664
   * - West of column 3
     - 2 × 192
     - 6 × 256
     - 1,920
   * - East of column 3
     - none
     - 8 × 256
     - 2,048

With the read strobes, status and configuration the worst cut carries about
2,200 wires. M2, M4 and M6 give 27.8, 20.8 and 15.6 horizontal tracks per um
(pitches of 36, 48 and 64 nm), 64 in all, of which we count about 33 as usable
after cell wiring, power and vias. 2,200 / 33 gives about 67 um, and the
corridor is planned at about 70 um. It is sized by its wires. Its cells (about
3,200 um²) fill only a tenth of its 31,500 um².

Pins
~~~~

Pins on a vertical edge use the horizontal layers. At every other track of M4
and M6 (10.4 + 7.8 = 18.2 pins per um), the 1,537 symbol pins need about 85 um
of the west edge, centred on the corridor, and the 772 column pins about 42 um
of the east edge. On the slice's horizontal pin edge, M3 and M5 at every other
track give 13.9 + 10.4 = 24.3 pins per um. At that density the 484 inputs need
about 20 um of the 46 um west half and the 276 outputs about 11 um of the east
half.

Slice area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
   * - 4,000 scan flops at 0.3645 um² (``SDFHx1``)
     - 1,458 um²
   * - 18,000 other cells at about 0.08 um²
     - 1,440 um²
   * - 1,500 hold buffers on the SRAM inputs at 0.073 um²
     - 110 um²
   * - Cells
     - about 3,000 um²
   * - Core outside the macros at 54% (3,000 / 0.54)
     - 5,570 um²
   * - Four SRAMs (4 × 16.72 × 42)
     - 2,809 um²
   * - Halos of about 1 um
     - about 420 um²
   * - Core
     - about 8,800 um², 92 by 96 um (8,832 um²)

Starting utilization is the cell area at the floorplan over the core less the
SRAMs and their halos. Note that the estimate counts scan flops and hold
buffers. If the flops are still plain ``DFFHQNx1`` (0.2916 um²) when the
floorplan is made, the cells there are about 2,610 um² and the same core
starts at about 47% (2,610 / 5,600). With scan flops but no hold buffers it
starts at about 52%. Because the outline is fixed at RTL freeze, the
stage at which the scan flops replace the plain ones has to be settled before
then.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
   * - Standard cells at full load
     - about 300 mW
   * - SRAMs (32 × 3 mW)
     - 96 mW
   * - Slices, of the total
     - about 370 mW on 8 × 92 × 96 um = 0.071 mm²
   * - Slice density
     - 5.2 W/mm² over the outline, about 5.7 W/mm² over the logic outside
       the macros
   * - Die average
     - 396 mW on 0.128 mm², about 3.1 W/mm²
   * - Idle limit (15% of full-load cell power)
     - about 45 mW

The grid is set by the slice rows, which draw nearly twice the die average. A
feed pitch chosen for a die average of 3.5 W/mm², as the first version of the
plan took it, would be about 42 um and give about 3.4% drop over the slices.
Drop grows with the square of the pitch, and 30 um gives about
3.4 × (30/42)² = 1.7%, inside the top's 2.0% share. Equivalently, keeping the drop of 42 um
at 3.5 W/mm² while the density rises to 6 W/mm² needs 42 × √(3.5/6) = 32 um.
At 0.7 V the shares are 7 mV for the slice and 14 mV for the top, per rail.
The split uses the whole 3%, so neither level can borrow from the other.

The top's share of about 26 mW looks low. Its corridor wires alone (3,600
wires of about 200 um on average, about 130 pF) give
0.25 × 130 pF × (0.7 V)² × 1.096 GHz ≈ 17 mW at an activity of 0.25. The full
load may therefore be nearer 420 mW. This does not move the grid, which is
sized for the slice rows.

In idle only the ungated flops keep their clocks. These are the top's 1,537
input registers, about 270 configuration copies, the counters and the register
block on the half-rate clock. That is about 2,300 of about 39,000 flops (6%),
plus the clock tree above the root gates and leakage, against the 15% limit.

Root-gate enable
~~~~~~~~~~~~~~~~

An enable term launched by a flop at the leaves of the tree has one period
less the uncertainty (30 ps), the ICG setup (52 ps for the LVT gate), the
insertion delay of the tree (about 200 ps) and its own clock to output
(77 ps). That leaves 912 − 30 − 52 − 200 − 77 = 553 ps, or about 525 ps after
the 5% derate, for a few gates and the wire to the gate. The raw ``sym_active``
comes from the top's distribution register. Its clock is not delayed by the
slice's tree, which gives that path more room. The first version of the plan
gave 650 ps here, which left out the uncertainty and the clock to output.

Read-port timing
~~~~~~~~~~~~~~~~

* The slice must have written the last word of superframe ``n`` within 24
  clocks after the start of ``n+1`` reaches its port. The remaining 8 of the
  32 clocks of ``READ_START_DELAY`` cover the port register of
  ``rd_sf_start`` and the read of the written count.
* ``FIRST_POP_DELAY`` covers the port register, the wait for a read slot, the
  SRAM access with its registered output and the FIFO entry, about five
  clocks.
* The first word of ``n`` must leave at most 64 clocks after the alignment
  cycle of ``n+1`` entered. Of those, 32 + 8 = 40 belong to the contract, and
  the top has 24 clocks for its own latency from the ``sym_`` pins to the
  slice ports and from the first pop to ``col_data`` (2 clocks). With about 5
  clocks on the input side, the first word leaves about 47 clocks after the
  alignment cycle entered.
* The half being read is not overwritten too early. Word ``j`` of
  superframe ``n`` is popped no later than ``(8j+7) div 3`` − 216 clocks
  after the start of ``n+2`` (39 clocks for ``j`` = 95). Word ``j`` of
  ``n+2`` needs at least ``ceil(256(j+1)/147)`` payload cycles, at 147 bits
  per cycle at most, so the same address is written again at least 129
  clocks after the read. The count of a half may be cleared for ``n+2``
  while ``n`` is still being read, because the read port takes the count at
  ``rd_sf_start``.

Flops and scan chains
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (plan estimate)
     - Chains needed at 300 flops
     - Chains in the RTL package
   * - Slice
     - about 4,000
     - 14 (4,000 / 300 = 13.3)
     - 16, about 250 flops each
   * - Top, without a data delay in the aligner
     - about 6,900
     - 23
     - 28, about 246 flops each
   * - Top, with two clocks of data delay
     - about 10,000
     - 34
     - 28, which hold at most 8,400

The top's flops are the input registers (1,537), the column registers
(8 × 196), the read strobes (24), the landing registers (8 × 256 = 2,048),
the output registers (772), the configuration copies (273), and about 700 in
the aligner's control, the counters, the register block and the gearbox
control. The data must also wait for the lock decision, because the alignment
slot of the lock cycle and the rising ``sym_active`` leave together. Every
clock of that delay costs 1,536 flops, and the two clocks of the popcount take
the top to about 10,000 flops. That needs at least 34 chains of the top's own,
and 8 × 16 + 34 = 162 at the scan port, against 28 and 156 in the RTL
package. Either the chain count grows or the delay is avoided.

The top's 16,000 cells are tight. Besides the 6,900 flops they hold 768 lane
multiplexers of 8 inputs (about 3,100 cells), a buffer at each of about 2,300
switching ports, the load enables of the input registers and the aligner's
popcount, about 15,000 cells before any repeaters on the corridor wires. Two
clocks of data delay add about 3,100 cells more.

Changes from the reviewed plan
------------------------------

The demapper interface specification settled some points differently from the
plan as first reviewed. The design follows the interface specification.

.. list-table::
   :header-rows: 1

   * - Topic
     - Reviewed plan
     - Now
   * - Buffer half
     - Taken from the superframe count, toggled at each start.
     - Sent with every start, as ``sym_half`` with ``sym_sf_start`` and
       ``rd_half`` with ``rd_sf_start`` (review R3).
   * - Carrier loss
     - Only four missed alignment words dropped lock.
     - Lock and Confirm also drop after 512 clocks without ``sym_valid``
       (review R1).
   * - Resync
     - Slices were cleared when activity began.
     - Slices discard everything when activity ends, so their gates close
       (review R1).
   * - Short superframe
     - The packer padded with zeros up to ``W`` words.
     - Nothing is written, the incomplete last word is dropped, missing
       words read as zeros and the superframe is counted once per slice
       (review R4).
   * - Read start
     - ``rd_sf_start`` marked the first pop.
     - ``rd_sf_start`` is a strobe ahead of the pops, with the contract
       above.
   * - Restart
     - ``cfg_restart`` armed the exit.
     - The arm is taken only in the error state and cleared at every
       superframe start. An error in payload cycle 255 also loses the next
       superframe in the frozen design.
   * - Slice enable
     - A ``cfg_enable`` pin.
     - ``sym_active``, which is Lock and ``ENABLE``.
   * - Configuration writes while enabled
     - Static by rule.
     - Refused with SLVERR.
   * - Core reset
     - Kept the registers.
     - Keeps the configuration and clears the counters and sticky status.
   * - Longest codeword
     - Chosen after the first synthesis.
     - Fixed at 4.
   * - Scan chains
     - 14 or more per slice, 23 or more at the top, about 135 at the port.
     - 16, 28 and 156.

The late change
---------------

After both levels sign off, a lab fix arrives as an ECO in the slice. A parse
error must end the error state and clear the carry at the next superframe
start, without waiting for ``RESTART``. This removes the arming term inside
the one-cycle loop. The same change also makes the superframe start win over
an error from the old superframe, which is still counted, so an error in
payload cycle 255 no longer costs the next superframe (review R2). The late
change is not built yet, and the frozen design keeps set-wins.

The slice's outline, pins and macro placement do not change, and the spare
cells around the carry take the new logic. The frozen RTL and scripts stay as
they are. The change is a patch applied to a copy and a script on the routed
slice database, with its own sign-off configuration that holds the same
limits and a ``[frozen]`` table. All eight placements and the flat top are
closed again.
