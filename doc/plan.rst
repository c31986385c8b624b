Demapper plan
=============

The demapper turns the shaped symbol stream of one optical carrier back into
OTUC8 payload. Every clock the FEC decoder hands us 128 dual-polarization
symbols, 1,536 bits in all. The top finds the superframe and gives each of
eight slices its own fixed group of 16 symbols. A slice drops the parity
signs, parses its 64 amplitude indices as prefix-free codewords of at most
``L`` = 5 amplitudes, packs the payload bits and the data signs into 256-bit
words and keeps them in its reassembly buffer. The top's gearbox reads the
eight buffers in superframe order and sends up to three words per clock to
the framer. The DSP has two demappers, one per carrier.

The block has two partitions. ``demap_slice`` is hardened once and placed
eight times (``u_slice_0`` to ``u_slice_7``), and ``demap_top`` holds
everything else. The kit is ASAP7, the core clock is 1.096 GHz (912 ps) and
the buffer is built from the kit's ``fakeram_256x64`` SRAM. The ports,
registers and rules seen from outside are in the demapper interface
specification. This plan describes the inside and derives the sizes and
margins. Figures called estimates were made before the RTL existed, and every
measured figure names the run that made it.

Rates
-----

A superframe is 256 valid clocks, and a slice keeps ``W`` words of it
(``WORDS``, 0 to 96), which leave as ``8W`` words in ``ceil(8W/3)`` clocks.
At ``W`` = 96 a slice delivers 96 × 256 = 24,576 bits per superframe, which
is 96.4 bits per payload cycle. The eight slices give 196,608 bits per 256
clocks, exactly 768 bits per clock (841.7 Gb/s), so the gearbox sends a full
column every clock and the output never pauses. Each superframe is parsed on
its own, because the transmitter ends it on a codeword boundary and starts its
parity pattern again at the next one.

Slice
-----

A slice holds four ``fakeram_256x64`` macros side by side, which share one
address and form a buffer of 256 words by 256 bits in two halves. At
synthesis it has 23,139 cells and 3,699 flops (record Trial synthesis and the
choice of L). The pipeline runs in data order:

1. Port registers take every ``sym_``, ``cfg_`` and ``rd_`` input. Every
   slice input but the clock and the scan ports comes from a register in the
   top, and every output leaves from a register.
2. The window holds one payload cycle back, because decoding a cycle needs the
   first ``L - 1`` amplitudes of the next one. Cycle 255 is decoded one clock
   after it enters, in the slot that the next alignment cycle leaves free, so
   the decoders never see two cycles in one clock.
3. Sixty-four codeword decoders, one per amplitude position, match the five
   amplitudes from their position against the selected codebook.
4. Start resolution works without the carry. For each of 16 groups of four
   positions and every entry offset we compute the exit offset and whether a
   no-match start is hit, and a four-level prefix tree composes the groups
   into a table indexed by the entry offset of the cycle.
5. The parse carry is the one-cycle loop. It holds the entry offset (0 to 4),
   the parity quarter, the error state and the restart arm, and its next value
   is a lookup in the table of step 4. The tables are padded to eight entries
   so that the netlist is defined for the unused offsets.
6. Compaction packs the payload of the codewords that start in the cycle, at
   most 81 bits, with a prefix sum and a shift network. The sign extractor
   packs the data signs of the current ``cfg_parity`` quarter behind it.
7. The word packer appends the cycle's bits to a 256-bit accumulator and
   numbers the complete words. Words from ``W`` on and an incomplete last word
   are dropped, and nothing is written to pad a short superframe.
8. The reassembly buffer is a single-port memory used at double width with
   alternating write and read, as described in Flexible FFT processor
   (NORCHIP 2002), section Bit width and memories. Each side moves 128 bits
   per clock against a need of 96.4, and a one-word holding register covers
   the wait for the write slot. Word ``j`` goes to address
   ``128 × half + j``, and each half counts the words written into it.
9. The read port is a two-word FIFO in flops with ``rd_data`` straight from
   its head. A read beyond the written count returns a zero word without an
   SRAM access, and a pop that finds the FIFO empty is counted as a lost word.

Slice ports
~~~~~~~~~~~

All pins are on the corridor edge, inputs on its west half and outputs on its
east half. The configuration inputs are static while the slice is active.

=========================  =====  =======  ==================================================
Port                       Dir    Width    Description
=========================  =====  =======  ==================================================
``clk``                    in     1        Core clock, gated at the slice root.
``rst_n``                  in     1        Core reset, active low, synchronous, two clocks after the block's pin.
``sym_active``             in     1        The demapper is active (see Resync).
``sym_valid``              in     1        A payload cycle of the group.
``sym_sf_start``           in     1        The alignment slot. Never high with ``sym_valid``.
``sym_half``               in     1        Buffer half of the superframe that starts.
``sym_amp``                in     128      Amplitude indices, dimension ``d`` at ``[2d+1:2d]``.
``sym_sign``               in     64       Signs of the group.
``cfg_codebook``           in     2        ``CODEBOOK``, broadcast.
``cfg_words``              in     7        ``WORDS``, broadcast.
``cfg_parity``             in     256      ``PARITY``, broadcast.
``cfg_restart``            in     1        One-clock pulse for a ``RESTART`` write to this slice's bit.
``rd_sf_start``            in     1        Strobe ahead of a superframe's pops.
``rd_half``                in     1        Half to read, with ``rd_sf_start``.
``rd_pop``                 in     1        Take the head word at the end of this clock.
``rd_data``                out    256      Head word of the read FIFO.
``rd_valid``               out    1        The read FIFO holds a word.
``sts_parse_error``        out    1        Registered pulse for a parse error.
``sts_lost_word``          out    1        Registered pulse for a lost word.
``sts_short_frame``        out    1        Registered pulse for a short superframe.
``scan_en``                in     1        Scan shift enable.
``scan_in``, ``scan_out``  in,    16, 16   The slice's 16 chains.
                           out
=========================  =====  =======  ==================================================

Read port contract
~~~~~~~~~~~~~~~~~~

The gearbox and the read port meet on three rules. The two delays are set in
the RTL package (``demap_pkg``).

====================  =========  =================================================
Rule                  Value      Meaning
====================  =========  =================================================
``READ_START_DELAY``  32 clocks  The ``rd_sf_start`` for superframe ``n`` reaches
                                 the slice 32 clocks after the ``sym_sf_start``
                                 of superframe ``n+1`` did.
``FIRST_POP_DELAY``   8 clocks   The first pop of a superframe comes at least 8
                                 clocks after its ``rd_sf_start``.
Pop spacing           2 and 5    Pops to one slice are at least 2 clocks apart,
                      clocks     and two consecutive gaps add up to at least 5.
====================  =========  =================================================

Slice ``s`` is popped at sequence entries ``s``, ``s+8``, ``s+16`` and so on,
and entry ``e`` leaves in clock ``e div 3``, so pops to one slice are 2 or 3
clocks apart. The buffer gives one read every two clocks, and the two FIFO
entries cover the short gaps.

At ``W`` = 96 with ``sym_valid`` every clock, the last pops of superframe
``n`` to a slice fall in clocks 248 to 255 counted from its first pop, and
the ``rd_sf_start`` of ``n+1`` comes in clock 248 (review row R5). The read
port therefore keeps one pending start, with its half and the written count
latched, and begins it once the ``W`` words of the current superframe have
been fetched. Only a resync empties the port.

Parse errors
~~~~~~~~~~~~

On a parse error the slice pulses ``sts_parse_error`` and enters its error
state, in which it appends and writes nothing. A ``cfg_restart`` pulse arms
the exit, whether it comes before or after the error, and the next superframe
start takes the exit if the slice is in its error state. Every superframe
start clears the arm. The start used here is the copy that travels with its
slot down to the carry stage, which puts the exit exactly on a superframe
boundary.

An error in payload cycle 255 is found in the slot of the next alignment
cycle when no gap follows. The error set and the start then reach the carry
together and the set wins, so that superframe is lost too, as the interface
specification states. The late change alters this corner.

Resync
~~~~~~

When ``sym_active`` falls, the slice discards everything it holds, the
pending read start and the restart arm included, and its root gate closes.
When it rises again the slice begins at the next ``sym_sf_start`` it sees,
which on lock comes in the same clock as the rise. If the lock cycle was
a failed guess of the aligner (see Top), ``sym_active`` falls again three
clocks later. The gearbox reads a superframe only if its start reached the
slices while they were active.

Codebooks and the local-rate bound
----------------------------------

The codebook rule and tables are in the demapper interface specification,
section Codewords. The buffer takes one word every two clocks. It keeps up
without a queue because the transmitter never puts more than 256 stream bits
into two consecutive payload cycles, so two words never complete in
consecutive clocks. Over two cycles the amplitude payload is at most ``A`` bits and the
data signs are 128 less the ``p`` parity ones in the two quarters, so the
bound holds when ``p`` is at least ``A - 128``. For codebook 3 at ``L`` = 5
the worst case is 25 heads at positions 0 to 120 (150 bits), fills at 125
and 126 (2 bits) and a head at 127 that runs into the next cycle (6 bits).
That gives ``A`` = 158, so ``PARITY`` needs at least 30 ones in every two
adjacent quarters.

The model's codebook module prints the table below. Each cell lists codebooks
0 to 3, the codeword count includes the fill, and the mean rate assumes fill
and head codewords equally often.

===  =============  ==================  ==============  =========================
L    Codewords      Worst amplitude     Least parity    Mean bits per amplitude
                    bits, two cycles    ones, two
                                        quarters
===  =============  ==================  ==============  =========================
3    2, 3, 5, 9     128, 129, 130, 173  0, 1, 2, 45     0.5, 0.75, 1.0, 1.25
4    3, 5, 9, 17    129, 130, 131, 163  1, 2, 3, 35     0.6, 0.8, 1.0, 1.2
5    5, 9, 17, 33   130, 131, 132, 158  2, 3, 4, 30     0.667, 0.833, 1.0, 1.167
6    9, 17, 33, 65  131, 132, 133, 155  3, 4, 5, 27     0.714, 0.857, 1.0, 1.143
===  =============  ==================  ==============  =========================

The plan left ``L`` open between 3 and 6 and took the value that brings the
slice nearest 22,000 cells at its first synthesis. That was ``L`` = 5 at
23,139 cells, against 18,926 at ``L`` = 4 (record Trial synthesis and the
choice of L).

With the reset ``PARITY`` (32 data signs per cycle) and the even mix above, a
superframe at ``L`` = 5 carries ``255 × (64 × rate + 32)`` stream bits. That
is 74, 85, 95 and 106 whole words in codebooks 0 to 3 (19,040, 21,760,
24,480 and 27,200 bits), so only codebook 3 reaches ``W`` = 96.

Top
---

=========================  ==============  ==============================================
Unit                       Clock           Job
=========================  ==============  ==============================================
Symbol input               ``clk``         Port registers for the 1,537 ``sym_`` inputs. The data loads with
                                           ``sym_valid``, the valid flag every clock.
Frame aligner              gated ``clk``   Hunt, Confirm and Lock, the superframe position, the carrier timeout
                                           and the active, start and half tags of each cycle.
Distribution               gated ``clk``   One register stage beside each slice column for the group's 192 bits,
                                           its tags and the read strobes.
Gearbox                    gated ``clk``   The read strobes and pops on the fixed schedule, the landing
                                           registers, the lane multiplexers and the ``col_`` output registers.
Configuration copies       ``clk``         Core-domain copies of the registers, and the ``cfg_restart`` pulses.
                                           The static copies move only once ``ENABLE`` has left the datapath.
Status counters            ``clk``         The four counters and the sticky status bits.
Reset copies               ``clk``         The registered core reset and its local copies.
Register block and alarms  ``axi_aclk``    The AXI4-Lite slave, the register map and the alarm outputs.
=========================  ==============  ==============================================

The aligner compares group 0 of every cycle with the 192-bit alignment word
in two register stages (error counts per 24-bit chunk, then the match) and
decides in a third. The symbol data does not wait for that decision. An entry
stage tags each cycle from a position counter that runs ahead of the
decision, and the tags leave with the input registers. In Confirm with two
matches counted, the third expected alignment cycle is sent as a start with
``sym_active`` raised. A match there enters Lock and the superframe goes on.
A miss drops ``sym_active`` at the slices three clocks after the start, early
enough that a parse error in the guessed superframe's cycle 1 is never
counted. The first top RTL instead delayed the whole symbol bus by two clocks,
which cost 3,072 flops and needed 34 scan chains of the top's own (record Top
placement).

The gearbox reads superframe ``n`` on a fixed schedule that starts with the
``rd_sf_start`` of ``n``. In output clock ``c`` lane ``i`` carries sequence
entry ``3c + i``, which is word ``(3c + i) div 8`` of slice
``(3c + i) mod 8``. A popped word lands in a register at the end of the pop
clock, and in the next clock an 8:1 multiplexer per lane takes it to the lane
registers. Behind them each lane is masked by eight copies of its
``col_valid``, which clear from the ``rst_n`` pin, so the outputs are low
from the first clock of a core reset while the 768 data registers stay off
the pin's path.

Slice events are counted in the core domain (review row O4). Because
``axi_aclk`` is generated from ``clk``, the configuration copies and the
counter reads are single-cycle paths without synchronizers. The copies of
``CODEBOOK``, ``WORDS`` and ``PARITY`` follow their registers only after the
copy of ``ENABLE`` has been low for two clocks, the two register stages by
which a cleared ``ENABLE`` reaches the slices' port registers behind them, so
no active stage of the datapath sees them change, also when an AXI reset
clears ``ENABLE`` and the static registers at one edge.

Clocks, resets and gating
-------------------------

The functional clocks are ``clk`` (912 ps) and ``axi_aclk`` (1,824 ps),
which the constraints generate from ``clk`` by two. In the ``shift`` mode
both run at 100 MHz from the tester. Every flop is a scan flop, and a chain
holds at most 300 flops of one clock domain inside one partition.

The ``rst_n`` pin is registered beside it. That copy is registered once more
where it is used, at the west end for the input stage and aligner, at the
east end for the gearbox, beside each slice column and twice beside the root
clock gate, so the aligner and the slices see the reset two clocks after the
pin. Synthesis must keep these equal copies apart, because they exist to
shorten the wires. In the first top RTL the pin reached the gearbox's 768
output registers, 327 um away, in one clock, and a scratch placement missed
setup there by 10.8 ps (record Top placement). The pin's one other load is
the gate that clears ``col_valid``, ``col_sf_start`` and the lane masks, 28
registers at the east end. The aligner's reset copy meets each cycle at its
match stage and drops every cycle that entered while the pin was low.

Clock gating follows the idea of gating idle stages described in Flexible FFT
processor (NORCHIP 2002), section Architecture. There is one gate at the root
of each slice and one at the root of the top's core datapath, each a kit
clock gate behind a wrapper with ``scan_en`` on its test enable. The gate
latches its enable while ``clk`` is low, so every wake must come one cycle
ahead of the data.

* The slice wakes on the raw ``sym_active`` pin, which rises with the first
  ``sym_sf_start``, and stays open on its registered copy and the busy terms
  of the datapath, buffer, read port and status.
* The top's input registers stay on the ungated clock with ``sym_valid`` as
  their load enable. The top's gate opens from the registered valid, the
  aligner's compare stages, Lock and Confirm, and the gearbox's busy term.
  Lock and Confirm also keep the carrier timeout counter clocked.
* Every root enable is forced on while its reset copies are low and for one
  clock after, so a synchronous reset reaches every gated flop.

Floorplan
---------

The top is 466.992 by 291.870 um, 1.6:1 (record Top placement). A corridor
67.5 um high runs west to east through the middle. Four slices sit south of
it in orientation R0 and four north of it mirrored (MX), all facing the
corridor with their pin edge. Slice ``k`` lies in column ``k div 2``, with
the even slices in the south row. The columns are 8.262 um apart, inside the
12 um limit for plain channels, and span 4 × 91.962 + 3 × 8.262 = 392.6 um.
The rest of the width goes to the ends in proportion to their flops, 26.2 um
west for the input stage and aligner and 47.0 um east for the gearbox.
The placer does not put the gearbox there, though. Its 2,932 registers land
in the corridor at x 250 to 400 um, between the third and fourth columns,
where the read data of all eight slices meet. The east strip holds only the
column pins' 772 output buffers and 592 repair buffers on their nets.
Held to the east strip by a placement region, the gearbox pulled 6,791 nets
across the strip's west edge, where the router counts 5,105 tracks, and
global routing overflowed (record Top hold repair). The corridor's height
is sized from cuts that take every read word to the east end, so the cuts
east of the gearbox carry fewer wires than planned.
Vertically a 20.25 um south strip, two slice rows of 101.520 um and the
corridor fill the 290.79 um core.

The 1,537 symbol pins enter the west end of the corridor, and the 772 column
pins leave on the east edge. The register block and the other 426 pins are
on the south side and reach the corridor over the south slices on M7.
``clk``, ``rst_n`` and ``scan_en`` enter below the middle channel, so the
clock root can sit at the centre of the corridor. The north edge has no pins.

The slice is 91.962 by 101.520 um (record Slice placement at L = 5). Its pin
edge is its north edge in R0, with the 484 inputs on the west half, the 276
outputs on the east half and ``clk`` between them. The four macros (16.72 by
42 um, pins on their west edge on M4) sit along the south edge as MY, R0, MY,
R0, so that each facing pair shares one 12 um pin channel, and they fill the
90.882 um core width. The logic is placed freely above them. Release 1.0
placed no spare cells, and the late change counts on the free area of the 54%
start. From release 1.1 two spare islands sit in the logic area (see Spare
cells).

Slices route M2 to M6 and have their supply pins on M6. The top routes
signals up to M7, its only layer over the slices, and runs power as a mesh on
M8 and M9 that drops onto the slices' M6 straps. It is fed from a bump array
on M9 with feeds about 30 um apart per rail, each spread under its bump, and
the IR analysis takes these feeds as its sources. The 3% IR limit per rail is
split into 1.0% in the slice and 2.0% in the top, since the drops add.

Budgets
-------

Each table gives the plan estimate and, where a run has measured it, the
measured figure. The measured figures come from the records Trial synthesis
and the choice of L, Slice placement at L = 5 and Top placement, from the
slice's first whole sign-off run after routing, which has no run record yet,
and from the project's idle-power check on the routed slice.

Stage
~~~~~

===================================================  ===================
Item                                                 Plan estimate
===================================================  ===================
Clock period                                         912 ps
Setup uncertainty                                    −30 ps
Clock to output and setup, ``SDFHx1`` LVT at SS      −77 ps and −25 ps
Left after the 5% derate (780 × 0.95)                741 ps (707 ps RVT)
Planned logic and wire per stage                     650 ps
Left for skew, clock-path derate and placement       91 ps
===================================================  ===================

Flops and clock buffers are LVT. 650 ps is roughly 12 to 14 simple gate
levels, so a 64-way prefix or a 256-bit shift network takes several stages.
The slice has +49.9 ps of setup slack at SS after placement with ideal clocks
(record Slice placement at L = 5). After routing it has +37.8 ps of setup
slack at SS and +6.9 ps of hold slack at FF, with 11 ps of clock skew (whole
sign-off run).

Corridor
~~~~~~~~

A corridor wire runs up to about 400 um. On M6 (11.9 ohm and 0.18 fF per um)
that is 4.7 kohm and 70 fF, about 165 ps unrepeated at SS. A crossing with
its launching flop, setup and uncertainty takes 77 + 165 + 25 + 30 = 297 ps,
so every corridor crossing is a stage of its own with at most a 2:1
multiplexer on it, and the slices see the same port timing in all eight
places. After placement about 15,900 of the top's 20,136 buffers are
repeaters on corridor crossings. The worst setup slack is −8.0 ps on one
path, from a gearbox flop to a ``scan_out`` pin, within the 46 ps allowed at
that stage (record Top placement).

The corridor is sized by its wires. Each slice has 201 inputs and 260 outputs
that run along it, and 265 configuration nets reach every column. The worst
vertical cut falls west of column 3, with the inputs of that column
(2 × 201), the outputs of columns 0 to 2 (6 × 260) and the broadcasts, 2,227
wires in all. M2, M4 and M6 give 27.8, 20.8 and 15.6 horizontal tracks per um
(pitches of 36, 48 and 64 nm), of which we count 33 as usable after cell
wiring, power and vias. 2,227 / 33 gives the 67.5 um corridor, against about
70 um in the plan estimate.

Pins on a vertical edge use every other track of M4 and M6, 18.2 pins per um,
so with a tenth to spare the symbol pins take about 93 um of the west edge
and the column pins about 47 um of the east edge. On the slice's pin edge, M3
and M5 give 24.3 pins per um, so the inputs need about 20 um of the 46 um
west half and the outputs about 11 um of the east half.

Slice area
~~~~~~~~~~

==========================================  ==================  =======================
Item                                        Plan estimate       Measured
==========================================  ==================  =======================
Flops                                       4,000               3,699
Cells at synthesis                          about 22,000        23,139
Cell area at the floorplan                  about 3,000 um²     3,275.5 um²
Core less the SRAMs and halos, at 54%       5,570 um²           6,058.3 um²
Core                                        92 by 96 um         90.882 by 100.440 um
==========================================  ==================  =======================

The synthesis figures are from the record Trial synthesis and the choice of
L, the others from the record Slice placement at L = 5. The floorplan swaps
in the scan flops before it sizes the core, so the starting utilization of
54.07% counts them.

Power and IR drop
~~~~~~~~~~~~~~~~~

==========================================  ==================  =======================
Item                                        Plan estimate       Measured
==========================================  ==================  =======================
One slice at full load, TT                  about 46 mW         40.8 mW
Its four SRAMs                              12 mW               24.8 mW
Slice density over the outline              5.2 W/mm²           4.4 W/mm²
Whole block at full load                    about 400 mW        363.2 mW
Static IR drop in the slice, per rail       1.0% share          0.47% VDD, 0.38% VSS
Static IR drop in the top, per rail         2.0% share          1.32% VDD, 1.17% VSS
Idle standard-cell power, of full load      at most 15%         0.16% slice, 3.56% block
==========================================  ==================  =======================

The slice and block figures come from the workload test in each level's
whole sign-off run (the top's on commit ``caffa51``), and
the idle figure from the idle-power check, taken after the carrier was lost.
The SRAM power is only what the kit's SRAM model states, so these figures are
estimates too.

The grid is set by the slice rows, which draw well above the die average of
about 3.1 W/mm². A feed pitch of 42 um, chosen for 3.5 W/mm², gives about
3.4% drop over rows at about 6 W/mm². Drop grows with the square of the
pitch, and 30 um gives about 3.4 × (30/42)² = 1.7%, inside the top's 2.0%
share. At 0.7 V the shares are 7 mV for the slice and 14 mV for the top.

The corridor's own cells draw up to about 4 W/mm² at the west end, where the
symbol registers sit, and reach the mesh through thin layers: rails on M1
and M2, M5 straps 0.12 um wide (3.9 ohm per um), M6 and M7 straps. An M5
strap that ends some way past the last M6 strap of its net carries the
current of its whole end span, and the drop grows with the square of that
length. The first top grid had M6 straps every 21.6 um per rail, and the
north end of the VDD M5 straps hung 21 um past the last one, which gave
4.8% at sign-off. The grid now has M5 straps every 5.4 um and M6 straps
every 10.8 um per rail, with the M6 offset chosen from the corridor's edges
so that no M5 end span is longer than one M6 pitch. The M6 straps take about
5% of the corridor's M6 tracks.

In idle only the ungated flops keep their clocks. These are the top's 1,537
input registers, the register block with the configuration copies (650), the
status counters (106) and the reset copies, about 2,300 of the block's
36,500 flops.

The idle-power check holds the layouts to this: besides the 15% share, every
root gate (the top's and each slice's) must stay shut through both idle
windows of the bench's idle run and open in its workload window, counted on
the gate's output net in the gate-level run.

Root-gate enable
~~~~~~~~~~~~~~~~

An enable launched by a flop at the leaves of the tree has one period less
the uncertainty (30 ps), the clock gate's setup (52 ps), the insertion delay
of the tree (about 200 ps) and its own clock to output (77 ps). That leaves
553 ps, or about 525 ps after the 5% derate, for a few gates and the wire.
The routed slice's tree has 183 ps of insertion delay at SS (whole sign-off
run). The raw ``sym_active`` comes from the top's column register, whose
clock is not delayed by the slice's tree.

Read-port timing
~~~~~~~~~~~~~~~~

* The slice must have written the last word of superframe ``n`` within 24
  clocks after the start of ``n+1`` reaches its port. The other 8 clocks of
  ``READ_START_DELAY`` cover the port register and the read of the count.
* ``FIRST_POP_DELAY`` covers the port register, the wait for a read slot, the
  SRAM access with its registered output and the FIFO entry, about five
  clocks.
* The first word of ``n`` must leave at most 64 clocks after the alignment
  cycle of ``n+1`` entered, and 40 of them belong to the contract. In the RTL
  the start takes one clock from the input registers to the slice pins and a
  word two from its pop to ``col_data``, so the first word leaves 43 clocks
  after the alignment cycle entered.
* Word ``j`` of superframe ``n`` is popped no later than ``(8j+7) div 3``
  − 216 clocks after the start of ``n+2``, 39 clocks for ``j`` = 95. At 145
  stream bits per cycle at most, word ``j`` of ``n+2`` needs at least
  ``ceil(256(j+1)/145)`` payload cycles, so the same address is written
  again at least 131 clocks after the read. The read port latches the count
  at ``rd_sf_start``, so the count may be cleared for ``n+2`` meanwhile.

Flops and scan chains
~~~~~~~~~~~~~~~~~~~~~

=========  ====================  =============  ================================
Level      Flops, plan estimate  At synthesis   Chains in the RTL package
=========  ====================  =============  ================================
Slice      about 4,000           3,699          16, of 231 or 232 flops
Top        about 6,900           6,891          28 of its own
Scan port                                       156 (``TOP_SCAN_CHAINS``)
=========  ====================  =============  ================================

The slice chains are from the record Slice placement at L = 5, and the top's
figures from the record Top placement, whose 28 chains each stay within the
300-flop limit. By unit, the top's flops are the input registers (1,537),
the column registers (8 × 199), the gearbox (2,932, of which 2,056 are
landing registers and 768 lane registers), the register block with the
configuration copies (650), the status counters (106), the aligner (58), the
reset copies (13) and the alarms (3). The top's cells were estimated at about
16,000 before repeaters. Synthesis gives 17,986, and placement brings them to
38,084 with the corridor repeaters.

Changes from the reviewed plan
------------------------------

The RTL settled some points differently from the plan as first reviewed.
The changes that answer review rows R1 to R5 are in the design review table,
and those seen at the ports (the read strobe, ``sym_active`` as the slice
enable, SLVERR for configuration writes while enabled and a core reset that
keeps the configuration) are in the demapper interface specification.

====================  ================================  ======================================
Topic                 Reviewed plan                     Now
====================  ================================  ======================================
Restart               ``cfg_restart`` armed the exit.   The arm holds until the next superframe
                                                        start, before or after the error.
Longest codeword      Chosen after the first            ``L`` = 5.
                      synthesis.
Aligner               The data waited for the lock      The data is tagged on entry, and the
                      decision.                         lock cycle's start is a guess.
Reset distribution    Retimed once before the           Registered beside the pin and again at
                      corridor.                         each point of use.
Scan chains           At least 14 per slice and 23 at   16, 28 and 156.
                      the top, about 135 at the port.
====================  ================================  ======================================

The late change
---------------

After both levels signed off, a lab fix arrived as an ECO in the slice. A
parse error must end the error state and clear the carry at the next
superframe start, without waiting for ``RESTART``, which removes the arming
term from the one-cycle loop. The superframe start also wins over an error
from the old superframe, which is still counted, so an error in payload cycle
255 no longer costs the next superframe (review row R2). The frozen design
keeps set-wins.

In the changed RTL the error state's next value is ``~start & (error |
error_state)``. The arming register and the port register of
``cfg_restart`` have no load left, and the ``cfg_restart`` pin stays without
one, so that the slice keeps its pins. The top's ``RESTART`` register is
unchanged and its writes now have no effect.

The frozen RTL and scripts stay as they are, so ``make`` still rebuilds the
signed-off databases. The patches in ``eco/`` are applied to a copy of the
sources in ``build/eco/src``, which is synthesized again. The ECO stage
(``make eco-slice``) then works on the routed slice database:

1. The fan-in cone of each changed register is taken from the new netlist,
   back to registers and input ports, and built from new cells whose inputs
   join the existing registers by name. The register's D pin moves to the
   new cone.
2. Registers that the frozen netlist has and the new netlist lacks leave
   their scan chain (the load on the scan path moves to the net on their
   scan input) and are removed. Logic whose outputs then drive nothing is
   swept, back to registers and ports. Spare cells (``spare_*``), which no
   synthesized netlist holds, always stay.
3. Every cell of the signed-off layout is locked while the new cells are
   legalised next to their inputs. Repair may then size cells and add
   buffers, and hold is repaired only where the change breaks it.
4. The changed nets are routed again incrementally, fill is put back, and the
   chain list is traced anew from the scan ports.

The changed slice has its own sign-off configuration,
``signoff/demap_slice_eco.toml``, with the same limits and a ``[frozen]``
table that holds pins, outline, placement and clock tree to the signed-off
layout, apart from the cells that the ECO stage removed. The stage lists its
edits with their reasons, and the exceptions are generated from that list
into a file beside its database, which the configuration includes. The top's
own layout does not change. Its GDS is merged again with the changed slice, and
``signoff/demap_top_eco.toml`` times and checks it on the changed slice's
views. The flat check and the project's own checks run on both as well
(record Late change).

Spare cells
-----------

From release 1.1 both levels carry spare cells, so that a fix found after the
base layers are made costs only metal. The spares stand in small islands
beside the logic where fixes are most likely: in the slice beside the parse
carry and beside the status unit, and in the top beside the register block,
beside the configuration copies and status counters, and beside the aligner
and the gearbox's control. Each island is one compact cluster with its own
tie cells, and its flops are ordinary scan flops on the clock branch of the
logic it serves.

Cells
~~~~~

The kit has no 2:1 multiplexer and no flop with an enable, so the islands
carry the gates that build them. A register with a load enable ``e``, data
``d`` and a synchronous clear is one spare flop and four gates. The kit's
scan flop has only an inverted output, so an inverter gives the true one::

    q      = INV(QN)
    e_n    = INV(e)
    next   = AO22(e, d, e_n, q)      e ? d : q
    D      = AND2(next, rst_n)

AOI22 with an inverter behind it serves as well. The first metal-only change
needs two such ``axi_aclk`` registers and about ten gates in all, with hold
cells on its new ``clk`` to ``axi_aclk`` term into the alarm register, and
the ``regs`` island holds at least twice that, with 12 flops, 8 hold cells
of each delay and 116 other gates.

=====  ========================  ============================================
Kind   Kit cell                  Used for
=====  ========================  ============================================
inv    ``INVx1`` (RVT)           true outputs of flops, inverted enables
buf    ``BUFx2``                 repeating a long run, splitting a load
nand2  ``NAND2x1``               simple logic
nor2   ``NOR2x1``                simple logic
and2   ``AND2x2``                synchronous clear, qualifying terms
or2    ``OR2x2``                 merging alarm or status terms
ao22   ``AO22x1``                2:1 multiplexer, load enable
aoi22  ``AOI22x1``               inverting 2:1 multiplexer
oai21  ``OAI21x1``               compound terms
xor2   ``XOR2x2``                parity and compare terms
xnor2  ``XNOR2x2``               parity and compare terms
hold2  ``HB2xp67``               hold delay on a new crossing
hold3  ``HB3xp67``               longer hold delay
tielo  ``TIELOx1``               the island's constant 0
tiehi  ``TIEHIx1``               the island's constant 1
flop   ``SDFHx1`` (LVT)          new registers, same flavour as the chains
=====  ========================  ============================================

Every spare is named ``spare_<island>_<kind>_<n>``, with ``n`` counted from
0. Each island has one tie-low cell ``spare_<island>_tielo_0`` on the net
``spare_<island>_tie_lo`` and one tie-high cell ``spare_<island>_tiehi_0`` on
``spare_<island>_tie_hi``. Every input of a spare gate and every spare flop's
``D`` is on the tie-low net, and the gates' outputs are left open. The
tie-high net has no load until a fix needs a 1. A spare flop's ``CLK`` is on
the clock branch of its island, and the scan stitcher takes its ``SI``,
``SE`` and ``QN`` like every other flop's, so the flop is a tree sink and a
chain member from the base layers on. A fix then wires only its ``D`` and its
loads.

Islands
~~~~~~~

The counts are settings of the placement stage (``SPARE_CELLS_<island>`` in
``flow/slice/config.mk`` and ``TOP_SPARE_CELLS_<island>`` in
``flow/top/config.mk``), and a change in them runs the stage again.

======  ==========  =============================================  ==============================  =====  ========
Level   Island      Beside                                         Flop clock                      Cells  Area um²
======  ==========  =============================================  ==============================  =====  ========
Slice   ``parse``   parse carry and error state (``u_datapath``)   gated, behind ``u_root_gate``   166    21.0
Slice   ``status``  counters and status (``u_status``)             gated, behind ``u_root_gate``   166    21.0
Top     ``regs``    register block and alarms                      ``axi_aclk``                    146    16.7
Top     ``cfg``     configuration copies and status counters       ``clk``                         166    21.0
Top     ``core``    aligner and gearbox control                    ``core_clk``                    166    21.0
======  ==========  =============================================  ==============================  =====  ========

=====  ==========  ==========  ======  =====  =====
Kind   ``parse``   ``status``  regs    cfg    core
=====  ==========  ==========  ======  =====  =====
flop   20          20          12      20     20
inv    24          24          24      24     24
buf    12          12          8       12     12
nand2  16          16          12      16     16
nor2   16          16          12      16     16
and2   12          12          10      12     12
or2    12          12          10      12     12
ao22   12          12          12      12     12
aoi22  12          12          12      12     12
oai21  8           8           8       8      8
xor2   6           6           4       6      6
xnor2  6           6           4       6      6
hold2  4           4           8       4      4
hold3  4           4           8       4      4
tielo  1           1           1       1      1
tiehi  1           1           1       1      1
=====  ==========  ==========  ======  =====  =====

The slice's 332 spares take 42.0 um² and the top's 478 take 58.8 um², 1.2% of
each level's cell area in release 1.0 (3,539.1 and 5,080.4 um²). The slice's
starting utilization is still measured at the floorplan, before the spares
exist, and stays at 54.07% (3,275.5 um² of cells over 6,058.3 um² free).
Counted in, the spares would make it 54.8%. Figures from the run record
Spare cells.

Placement
~~~~~~~~~

The spares are made after global placement and before scan stitching, by
``flow/common/spares.tcl`` at both levels. An island's centre is the mean
place of the cells whose names match its units. Synthesis keeps names only
on registers, so this is the centre of the units' registers. The cluster is
laid out about square at that centre, ties in its middle, and detailed
placement legalizes it there. A centre that falls on a macro or a hardened
block, or so near one that the cluster would not fit beside it, moves to the
nearest place clear of it by the cluster's own size.

Two islands do not stand at their units' centre:

- The top's ``regs`` centre falls on slice 4, because the AXI slave's port
  registers (address, write data above bit 7, responses) and the alarm flops
  stand in the south strip, while its read multiplexer, ``ALARM_MASK``, the
  read decode and the alarms' next-state logic stand in the corridor. The
  nearest clear place was the south strip, where the island stood 130 um
  from the read decode, and the first metal-only change broke the slew limit
  on the two weak drivers that it tapped there (record Metal-only change).
  ``TOP_SPARE_SHIFT_regs`` moves the centre 70 um north, and the clearance
  rule keeps the island just above slice 4's edge, in the corridor beside
  the read path and below the ``cfg`` island.
- The slice's ``parse`` centre lies among the carry-to-compactor paths, which
  set the slice's clock. There the island cost these paths 4 to 10 ps after
  repair, and it is placed 22 um east (``SPARE_SHIFT_parse``), where the
  logic has slack and the farthest carry register is 63 um away instead of
  76.

Spare flops join the chains after the chains are cut. Each goes between the
two neighbours in a chain of its clock where it adds the least wire, never at
a chain's end, so every chain keeps its first and last flop and stays within
300 flops. The top's own scan pins are kept at their release 1.0 places
from a table (``flow/top/scan_pins.tsv``), because a new stitch would
otherwise move them under the new chain ends.

Keeping the spares
~~~~~~~~~~~~~~~~~~

Spare gates, ties and both tie nets are marked dont_touch in the database,
which every later stage reads, so ``repair_design``, ``repair_timing`` (with
its rebuilt cones), ``repair_hold`` and the top's hold ECO neither size,
remove nor buffer them. The flow calls no ``remove_buffers``, and every
netlist writer leaves out only taps and fill. Spare flops are not marked,
since a dont_touch flop stops the tree builder (ODB-0370). Nothing removes
them, because each drives its chain. The repair warns that the tie nets
(about 300 pins each) hold too many pins and leaves them so. A
constant has no timing, and the kit's tie cells have no load limit. Each
stage's summary counts the spares (``spare_cells``), and the run record
counts them in every stage's DEF and netlist.

Reach of a fix
~~~~~~~~~~~~~~

A fix is a few connections on M2 to M4 from existing logic to a spare and
back. Its reach follows from the wire values the flow uses at SS and the
drive of a spare gate.

=====  ==============  ============
Layer  ohm per um      fF per um
=====  ==============  ============
M2     46.2            0.185
M3     36.3            0.154
M4     20.3            0.189
=====  ==============  ============

The x1 spares (``INVx1``, ``NAND2x1``, ``AO22x1``) have an output resistance
of about 6.5 kohm rising and 4.4 to 5.1 kohm falling at SS, from the slope of
their Liberty delay tables at 20 ps input slew. ``BUFx2`` has 3.2 kohm. With
a driver ``R``, a wire of length ``L`` with ``r`` and ``c`` per um, and a
0.6 fF load ``C``, the far end's slew is about
``2.2 R (cL + C) + 0.9 rcL² + 2.2 rLC`` and the delay about
``0.69 R (cL + C) + 0.38 rcL² + 0.69 rLC``. The kit's slew limit of 320 ps
then sets the longest unrepeated run:

==============  ==============  ==============  ==============
Driver          M2              M3              M4
==============  ==============  ==============  ==============
x1 spare gate   91 um, 107 ps   110 um, 106 ps  100 um, 103 ps
``BUFx2``       132 um, 114 ps  162 um, 115 ps  163 um, 110 ps
==============  ==============  ==============  ==============

A stage has 912 ps less 30 ps of uncertainty, 77 ps clock to output and
25 ps setup, less 5% derate, about 740 ps. A fix with one x1 spare and a
91 um run on each side takes about 77 + 107 + 60 + 107 + 25 = 376 ps, so the
cycle is not the bound, the slew is. We therefore take 90 um of wire
(Manhattan, on any of M2 to M4) as the reach of one spare gate, about 130 um
behind a spare buffer, and about 220 um with one spare buffer as a repeater.
A fix that adds a gate into an existing path of little slack reaches less,
by about 1 ps per um of new wire.

Manhattan distance from each island's centre to the registers it serves,
from the routed layouts of the record Release 1.1 (``runs/spare_reach.py``
writes the table from the slice's and the top's DEF):

==========  ========================================  ======  ======  =======
Island      Registers                                 Median  90%     Largest
==========  ========================================  ======  ======  =======
``parse``   ``u_datapath.u_carry`` (61)               39 um   59 um   63 um
``parse``   ``u_datapath.u_resolver.exit_error`` (5)  36 um   37 um   37 um
``status``  ``u_status`` (4)                          7 um    13 um   13 um
``regs``    ``u_registers.alarm_mask`` (3)            13 um   16 um   16 um
``regs``    ``u_registers.u_slave`` (82)              123 um  135 um  142 um
``regs``    ``u_alarms`` (3)                          127 um  130 um  130 um
``cfg``     ``u_status`` (106)                        15 um   21 um   23 um
``cfg``     configuration copies (282)                16 um   33 um   189 um
``core``    ``u_aligner`` (58)                        39 um   271 um  277 um
``core``    gearbox control (116)                     60 um   129 um  170 um
==========  ========================================  ======  ======  =======

Both slice islands, and most of what the top's islands serve, lie within
90 um. The exceptions are these:

- The AXI slave's port registers and the alarm flops in the south strip are
  120 to 142 um from ``regs``. A change there is made in the corridor's logic
  that feeds them, as the metal-only change does for ``alarm_lost_word``,
  whose existing buffer carries the new term south. Driving one of them
  from the island takes one of its ``BUFx2``, which reaches 132 um on M2
  and 162 um on M3 or M4.
- A few configuration copies stand beside far slice columns, up to 189 um
  from ``cfg``, and need a spare buffer as a repeater.
- The aligner's front (its chunk counters at the west end, about a tenth of
  its registers) is 270 um from ``core``, beyond two segments. A fix there
  would need an island of its own at the west end, which release 1.1 does
  not have. The gearbox control spreads to 170 um and is reached with one
  repeater.

Metal-only change
-----------------

Release 1.1 adds ``ALARM_MASK`` bit 3, which lets ``STATUS.SHORT`` raise
``alarm_lost_word``, and moves ``ID`` to ``0x50534D02``. Both are made on the
late-changed top's routed database by wiring up spare cells of the ``regs``
island and the revision ties, so only wires and vias change. The RTL and the
interface specification change by the patches in ``eco/metal/``, which apply
after those of the late change (``make metal-synth-top`` synthesizes the
patched top).

Revision ties
~~~~~~~~~~~~~

``ID[7:0]`` comes from ``revision_ties``, which holds a tie-high and a
tie-low cell for each bit (``u_registers.u_revision.g_bit[i].u_high`` and
``u_low``). The ``VALUE`` parameter picks which of the two drives the bit into
the read multiplexer. The other one is kept with no load, so both cells exist
in every revision. Synthesis keeps all 16 because they are marked
``dont_touch``, and it does not fold the constant into the read multiplexer,
because the bit is a cell output. A revision in metal moves every load of a
bit's net to the opposite tie. For ``0x02`` these are bit 0 (high to low) and
bit 1 (low to high).

``make check-revision`` reads a top netlist and fails unless every bit has
both ties, the driving tie reaches ``s_axi_rdata[i]`` through logic, the
opposite tie has no load, and the driving ties give the expected low byte
(``REVISION_EXPECT``, 0x01 by default). ``make metal-check-revision`` runs it
on the patched top with 0x02, and ``make check-revision-fail`` shows it
failing on a netlist with bit 0 moved to its opposite tie and on one with an
unloaded tie removed.

Taps
~~~~

The new logic reads these existing nets. The names are those of the 1.0
late-changed top (``build/demap_top/eco/demap_top.v``). They will differ in
the 1.1 database, so the stage finds each one from named registers and the
form of the logic around them, and stops if that form is not found.

==========================  ===========  =====================================================
Tap                         1.0 net      Where it is found
==========================  ===========  =====================================================
``ALARM_MASK`` load         ``_18308_``  B2 of the AO221 that loads ``alarm_mask[2]``
Load, inverted              ``_18309_``  A2 of that AO221, an inverter of the load
AXI reset (high)            ``net2392``  C of that AO221
Write data bit 3, low       ``_03638_``  QN of ``u_registers.u_slave.write_data[3]``
``STATUS.SHORT``, low       ``_06559_``  QN of ``u_status.sticky[4]`` (on ``clk``)
``ALARM_MASK`` read decode  ``_18024_``  the input of the load's AND2 that the read
                                         multiplexer also ANDs with ``alarm_mask[2]``
Read data bit 3             ``_18070_``  the input of the AO32 that loads ``s_axi_rdata[3]``
                                         that bits 2 and 4 do not share and that is not
                                         the register's own output
``alarm_lost_word`` next    ``_19395_``  AND3 of reset, ``alarm_mask[2]`` and ``STATUS.LOST``,
                                         ahead of ``rebuffer10274``, which drives D
==========================  ===========  =====================================================

New logic
~~~~~~~~~

The kit has no flop with an enable, and ``SDFHx1`` has only ``QN``. The new
mask bit is stored true, so the flop gives its complement (``mask3_n``), and
the next state is built on complements. The AO22 gives the complement of
``load ? wd[3] : mask[3]`` from ``_03638_`` and ``mask3_n``, and a NOR2 with
the reset turns that into ``next & ~reset``. The loop needs no inverter.

==========  ======================  ===============================  =============================
Spare       Function                Inputs                           Output drives
==========  ======================  ===============================  =============================
``flop_0``  ``ALARM_MASK[3]``       D from ``nor2_0``                ``mask3_n`` to ``ao22_0`` B1,
            (``axi_aclk``)                                           ``inv_0``, ``or2_1`` B and
                                                                     its scan link
``ao22_0``  next state, inverted    A1 ``_03638_``, A2 ``_18308_``,  ``nor2_0`` A
                                    B1 ``mask3_n``, B2 ``_18309_``
``nor2_0``  synchronous reset to 0  A ``ao22_0``, B ``net2392``      ``flop_0`` D
``inv_0``   ``mask[3]``             A ``mask3_n``                    ``and2_0`` B
``and2_0``  read term               A ``_18024_``, B ``inv_0``       ``or2_0`` B
``or2_0``   read data bit 3         A ``_18070_``, B ``and2_0``      AO32 ``_29310_`` B2
``or2_1``   ``~(SHORT & mask[3])``  A ``_06559_``, B ``mask3_n``     ``nor2_1`` A
``nor2_1``  ``SHORT & mask[3]``     A ``or2_1``, B ``net2392``       ``or2_2`` B
            ``& ~reset``
``or2_2``   ``alarm_lost_word``     A ``_19395_``, B ``nor2_1``      ``rebuffer10274`` A
            next state
==========  ======================  ===============================  =============================

The spares are ``spare_regs_<kind>_<n>``, and the stage takes the
lowest-numbered free one of each kind. The read term is ORed in after the
existing multiplexer. It is 0 at every other index, and at the
``ALARM_MASK`` index the multiplexer's bit 3 was 0, so every other register
reads as before. With bit 3 at 0, ``nor2_1``
gives 0 and ``alarm_lost_word`` takes ``_19395_`` one ``axi_aclk`` cycle
after the status bit, as before. The reset also holds the new term low,
because ``mask[3]`` itself clears only at the same edge as the alarm.

The change needs exactly these spares of the ``regs`` island:

=====  =====
Kind   Count
=====  =====
flop   1
ao22   1
nor2   2
or2    3
and2   1
inv    1
hold2  0
hold3  0
tielo  0
tiehi  0
=====  =====

The ``ID`` change uses no spare. It moves the loads of two tie nets.

Crossing hold
~~~~~~~~~~~~~

The ``STATUS.SHORT`` term runs from a ``clk`` flop to ``axi_aclk``, the class
that needed most of the top's hold cells. It joins the ``STATUS.LOST`` path
after that path's last gate, so it takes the same buffer and the long wire to
the alarm flop at the south edge. In 1.0 that path has no hold cell and holds
with 63.0 ps to spare at FF (a timing session on the 1.0 late-changed top
with its extracted parasitics, in which ``sticky[3]`` arrives at 328.5 ps
against a required 265.5 ps). The new term passes three gates where
``STATUS.LOST`` passes two, from a flop 3 um away from ``sticky[3]``, so it
arrives later and needs no hold cell. A trial of the stage on the 1.1 top,
with spares placed by hand in the register area, measured +81.7 ps of hold at
FF and +422.5 ps of setup at SS on that path. If a layout with the real
spares reads less than the hold margin, ``METAL_SHORT_HOLD`` chains spare
hold cells (``hold2``, ``hold3``) into the ``clk`` side of the term.

Stage
~~~~~

``flow/metal/metal_eco.tcl`` (``make metal-eco``) reads the late-changed
top's routed database, which is the result of the top's own hold ECO, finds
the taps, takes the spares, makes the new nets and moves the pins. It then
destroys the wires of every net that gained or lost a pin (the island's tie
nets among them), routes them with an incremental global route and a
detailed route, and writes database, DEF and netlist. Fill stays in place.
The stage records every instance with its master, place, orientation and
status before and after, and stops if any differs. On its own extraction it
stops too if any pin breaks a slew, load or fanout limit at either corner,
since the new wire hangs on existing drivers, and it removes its database
when it stops. ``make metal-finish``
merges the GDS with the late-changed slice.

``signoff/demap_top_metal.toml`` checks the result with the top's limits,
equivalence with the patched RTL and its synthesized netlist, and a
``[frozen]`` table that keeps base layers, pins, pin order and outline to the
late-changed top's routed DEF, with no cell added, removed or moved.
