Demapper interface
==================

This is what ``demap_top`` shows at its ports and registers. The testbench and
the reference model are written from it, so every rule that a check needs is
stated here once. Sizes that the plan derives (cell counts, floorplan, budgets)
are in the plan, not here.

The demapper takes 128 dual-polarization symbols per clock from the FEC
decoder, finds the superframe, splits each clock into eight groups of 16
symbols, decodes each group's probabilistically shaped amplitudes back into
payload bits, and sends the payload to the framer as up to three 256-bit words
per clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.096 GHz (period 0.912 ns).
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``axi_aclk``
     - in
     - Register clock, ``clk`` divided by two outside the block. Its rising
       edge coincides with every other rising edge of ``clk``.
   * - ``axi_aresetn``
     - in
     - Register reset, active low, synchronous to ``axi_aclk``.

The two resets are separate domains and either can be asserted alone.

* A core reset empties the datapath (input stage, aligner, slices, gearbox),
  drops lock without setting ``LOF``, and clears the status counters and
  sticky status bits. The configuration registers keep their values. While
  ``rst_n`` is low the symbol bus is ignored and ``col_valid`` and
  ``col_sf_start`` are low.
* An AXI reset returns every register to its reset value, which clears
  ``ENABLE`` and so stops the datapath as a disable does (see Resync). It also
  clears the status counters and sticky status bits. They are held clear
  while ``axi_aresetn`` is low, so events during the reset are not recorded.
  While ``axi_aresetn`` is low the AXI4-Lite port accepts nothing:
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are low.
* A transfer on either port is accepted in the first cycle after its reset
  ends. A register access in the first ``axi_aclk`` cycle after
  ``axi_aresetn`` rises completes normally. A symbol cycle sampled at the
  first ``clk`` edge at which ``rst_n`` is high is taken by the aligner.

Symbol bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``sym_valid``
     - 1
     - The bus carries a symbol cycle. Clocks with ``sym_valid`` low are
       skipped and count for nothing in the framing.
   * - ``sym_amp``
     - 1024
     - Amplitude indices, two bits per dimension. Dimension ``d`` (0 to 511)
       is ``sym_amp[2d+1:2d]``.
   * - ``sym_sign``
     - 512
     - Sign bits. Dimension ``d`` is ``sym_sign[d]``.

A symbol has four dimensions, so symbol ``s`` is dimensions ``4s`` to
``4s+3``. Group ``k`` (0 to 7) is symbols ``16k`` to ``16k+15``, that is
dimensions ``64k`` to ``64k+63``, ``sym_amp[128k+127:128k]`` and
``sym_sign[64k+63:64k]``. Group ``k`` is decoded by slice ``k`` and forms
its own stream: a codeword never crosses from one group into another, but it
can run from one symbol cycle into the group of the next.

The amplitude index ``a`` (0 to 3) stands for the level ``2a+1`` and the sign
bit is the sign of the level. The demapper does not use the levels; they only
order the codewords (see Codebooks).

Framing
-------

A superframe is 256 symbol cycles, numbered 0 to 255 in the order they arrive
(valid cycles only). Cycle 0 is the alignment cycle. Group 0 of cycle 0 holds
the alignment word and groups 1 to 7 of cycle 0 carry nothing. Cycles 1 to 255
are payload cycles.

The alignment word is 192 bits, compared as ``{sym_sign[63:0], sym_amp[127:0]}``:

.. list-table::
   :header-rows: 1

   * - Part
     - Value
   * - ``sym_amp[127:0]``
     - ``128'hae822674_121e4f14_ad8a8a93_0c0041f4``
   * - ``sym_sign[63:0]``
     - ``64'h8f9c1493_725652af``

A symbol cycle matches when it differs from the alignment word in at most
three of the 192 bits.

Aligner states
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
   * - Hunt
     - Every symbol cycle is compared. A match goes to Confirm with one match
       counted.
   * - Confirm
     - Only the symbol cycle exactly 256 symbol cycles after the last match is
       compared. A match there counts; the third match enters Lock, and the
       cycle of the third match is the alignment cycle of the first locked
       superframe. A miss returns to Hunt, which compares from the next symbol
       cycle on.
   * - Lock
     - The superframe count runs on without comparing anything but the
       alignment cycles. A match clears the miss count. A miss counts, and the
       superframe is still taken as aligned. The fourth miss in a row drops
       lock.

Lock drops in the alignment cycle of the fourth miss, so the superframe that
ended there does not leave. Besides four misses, Lock (and Confirm) is also
dropped in the 512th consecutive ``clk`` cycle with ``sym_valid`` low, so a
failed carrier that simply stops sending is noticed. A gap of 511 clocks keeps
lock. After a drop, Hunt compares from the next symbol cycle. Dropping Lock sets the sticky ``LOF`` status bit (leaving Confirm does not), returns
the aligner to Hunt and ends traffic as described under Resync. The aligner
runs whenever ``rst_n`` is high, whether the demapper is enabled or not.

Payload
-------

Each slice turns the payload cycles of its group into one payload bit stream
per superframe.

Parity signs
~~~~~~~~~~~~

The 256-bit register ``PARITY`` marks the sign bits that carry FEC parity. It
is used a quarter at a time: payload cycle ``c`` (1 to 255) uses quarter
``q = (c - 1) mod 4``, and sign bit ``d`` of the group (dimension ``d`` of
the group, 0 to 63) carries parity when ``PARITY`` bit ``64q + d`` is 1. The
same pattern serves all eight groups. Parity signs are dropped. The other signs
are data signs.

Codewords
~~~~~~~~~

The amplitude indices of a group are read in dimension order (0 to 63), cycle
after cycle, and cut into codewords. Every codebook has ``L = 5`` as its
longest codeword length (the parameter ``LONGEST``; the plan allowed 3 to 6,
and 5 was chosen from the first synthesis) and two kinds of codeword:

* the fill codeword, a single amplitude index 0, which carries the one payload
  bit ``0``;
* head codewords, ``L`` amplitude indices of which the first is not 0, which
  carry ``m = L - 2 + b`` payload bits in codebook ``b``: a ``1`` followed by
  the codeword's index in the codebook as ``m - 1`` bits, most significant bit
  first.

Codebook ``b`` has ``2^(m-1)`` head codewords. They are the first ones of all
``L``-index sequences with a nonzero first index when these are sorted by
energy, the sum of ``(2a+1)^2`` over the sequence, and sequences of equal
energy by their indices read as a number, first index most significant. The
head codeword's index is its place in that order, from 0. An ``L``-index
sequence with a nonzero first index that is not among them matches no
codeword. Writing a sequence as its indices, first index first, the 32 head
codewords of codebook 3 are, from index 0:

.. code-block:: text

   10000 10001 10010 10100 11000 10011 10101 10110
   11001 11010 11100 20000 10002 10020 10111 10200
   11011 11101 11110 12000 20001 20010 20100 21000
   10012 10021 10102 10120 10201 10210 11002 11020

Codebook ``b`` uses the first ``2^(m-1)`` of this order, so codebook 0 has
the first four and codebook 1 the first eight. For example, in codebook 1
the sequence ``10010`` is index 2 and carries the payload bits ``1010``.
Index 3 is too costly in energy for any head codeword, so a start whose ``L``
indices hold a 3 is always a no-match.

.. list-table:: Codebooks for ``L = 5``
   :header-rows: 1

   * - ``CODEBOOK``
     - Head payload bits
     - Head codewords
     - Mean payload bits per amplitude
     - Parity signs needed in any two adjacent quarters
   * - 0
     - 3
     - 4
     - 0.67
     - 2
   * - 1
     - 4
     - 8
     - 0.83
     - 3
   * - 2
     - 5
     - 16
     - 1.0
     - 4
   * - 3
     - 6
     - 32
     - 1.17
     - 30

The mean rate counts fill and head codewords as equally likely, as they are
for random payload. The parity column follows from the local-rate bound
below: codebook 3 can put 158 amplitude payload bits into the codewords that
start in two payload cycles, so at most 98 data signs may follow them.

Parsing starts at dimension 0 of payload cycle 1. A head codeword that starts
near the end of a payload cycle takes its remaining indices from the start of
the group in the next payload cycle, and parsing of that cycle resumes after
them. No codeword may run past the end of payload cycle 255: the transmitter
ends each superframe with fill codewords as needed, and the parse starts again
from dimension 0 with parity quarter 0 in the next superframe.

Payload bit stream
~~~~~~~~~~~~~~~~~~

For each payload cycle the slice appends to its stream, in this order:

1. the payload bits of the codewords that start in this cycle, codeword after
   codeword, each codeword's bits in the order given above;
2. the data signs of this cycle, in dimension order.

A head codeword that runs into the next cycle belongs to the cycle in which it
starts.

Words
~~~~~

The stream of one slice in one superframe is cut into 256-bit words: bit
``i`` of word ``j`` is stream bit ``256j + i``. Words 0 to ``W-1`` are kept,
where ``W`` is the ``WORDS`` register. Stream bits beyond ``256W`` are filler
and are dropped. If a superframe's stream holds fewer than ``256W`` bits, the
incomplete last word is dropped as well, and the superframe is short: its
missing words are sent as zeros. A slice's superframe is counted once in
``SHORT_FRAMES`` when its word ``W-1`` was not stored: its stream was too
short, a parse error stopped it first, or that word was lost. The count is
made at the latest when the superframe leaves. A superframe that a resync
discards no later than the next alignment cycle (the fourth miss included) is
not counted. A superframe whose stream reached ``256W`` bits before a parse
error is not short.

Local-rate bound
~~~~~~~~~~~~~~~~

The buffer of a slice can take one word every two clocks. The transmitter keeps
within it because of two rules that together give at most 256 stream bits for
any two consecutive payload cycles, counting a head codeword in the cycle where
it starts:

* each codeword carries at most a fixed number of payload bits per amplitude
  (the codebook table above);
* ``PARITY`` holds, in each pair of adjacent quarters (0 and 1, 1 and 2, 2
  and 3, 3 and 0), at least the number of ones given for the selected
  codebook.

A ``PARITY`` and ``CODEBOOK`` setting that breaks the second rule is illegal.
The demapper does not refuse it; words can then be lost, and each lost word is
counted in ``LOST_WORDS``.

Parse errors
~~~~~~~~~~~~

A parse error is either a start position whose ``L`` indices match no
codeword, or a head codeword that would run past the end of payload cycle 255.
On a parse error the slice counts one in ``PARSE_ERRORS``, sets the sticky
``PARSE`` bit and enters its error state, in which it parses and stores
nothing. The payload cycle in which the error is found adds nothing to the
stream (a no-match head that would run into the next cycle is an error of the
cycle in which it starts), so the words of that superframe that were complete before it are
kept, and the rest are sent as zeros (and counted as short).

The error state is left at a superframe start when software has written a 1
to the slice's bit in ``RESTART`` since the previous superframe start, before
or after the error. The slice then parses the new superframe from its start.
Every superframe start drops the ``RESTART`` request, so a request that finds
no error state at the next start has no effect. A ``RESTART`` accepted within
16 clocks of the clock in which an alignment cycle enters can take effect at
that start or at the next one (the order is free). A resync clears the error
state and the request.

An error in payload cycle 255 is found in the clock after cycle 255 enters.
When the alignment cycle enters in that same clock, the error and the start
coincide and the error wins: the error state stays, and the new superframe is
not parsed either, whatever ``RESTART`` did before. With at least one clock
without ``sym_valid`` between them, the error comes first and a ``RESTART``
written before the start ends it there. The design review table describes the
change planned for the coinciding case.

Output
------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``col_data``
     - 768
     - Three 256-bit lanes. Lane ``i`` is ``col_data[256i+255:256i]``.
   * - ``col_valid``
     - 3
     - ``col_valid[i]`` marks lane ``i`` as holding a word.
   * - ``col_sf_start``
     - 1
     - High in the clock that holds the first word of a superframe.

Every word leaves once, in superframe order: word 0 of slices 0 to 7, then
word 1 of slices 0 to 7, and so on to word ``W-1``. Words fill lane 0, 1 and
2 of a clock in turn, so a superframe takes ``ceil(8W/3)`` consecutive clocks,
all three lanes in each but perhaps the last, and the first word is in lane 0
of the clock with ``col_sf_start``. Lanes that hold no word are low with
``col_valid`` low. With ``W = 96`` a superframe fills 256 clocks with 768 bits
each, so sustained traffic gives an unbroken stream.

The words of superframe ``n`` leave after the alignment cycle of superframe
``n+1`` has entered, and the first of them leaves at most 64 clocks after it
entered. With ``W = 0`` nothing leaves.

Resync
------

Traffic reaches the slices only while the demapper is active, that is while
``CTRL.ENABLE`` is 1 and the aligner is in Lock. When it stops being active
(lock dropped, ``ENABLE`` cleared, or a reset), every slice discards all that
it holds: its parse state, partial word, stored words and read buffer. No
further word of any superframe received before that point leaves.

When the demapper becomes active again, a slice starts at the next superframe
start it sees (the alignment cycle on which lock is gained counts as one), and
the first superframe that leaves is that one. Superframes are thus never sent
unless they were received whole since the demapper became active. After
enabling in mid-superframe, the rest of that superframe is dropped.

Registers
---------

The AXI4-Lite slave has a 12-bit address and 32-bit data, on ``axi_aclk``.
Its ports are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``.

Transfers
~~~~~~~~~

* The slave handles one transfer at a time. It takes a write when
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, raising
  ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and answers
  on ``s_axi_bvalid`` from the next cycle until ``s_axi_bready``. It takes a
  read with ``s_axi_arready`` for one cycle and answers on ``s_axi_rvalid``
  from the next cycle until ``s_axi_rready``.
* When a write and a read are both offered while the slave is idle, the write
  goes first, and the read is taken after the write response has been
  accepted. The read then returns the value as written. A transfer offered
  while the slave is idle is taken in the next cycle, so one offered a cycle
  before the other goes first.
* ``s_axi_wstrb`` is ignored: every write writes all 32 bits.
* The response is OKAY (``2'b00``), or SLVERR (``2'b10``) where the table
  says. A write that gets SLVERR changes nothing. A read of an address not in
  the table gets SLVERR with data 0, and a write to one gets SLVERR.
* Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored.
* A write to ``ID`` gets SLVERR. Bits that a register does not define read 0
  and are not stored. The test of ``WORDS`` against 96 takes the whole 32-bit
  value.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x50534D01``
     - Block identifier.
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. Other bits read 0.
   * - ``0x008``
     - ``CODEBOOK``
     - RW
     - 0
     - Bits 1:0 select the codebook. SLVERR while ``ENABLE`` is 1.
   * - ``0x00C``
     - ``WORDS``
     - RW
     - 96
     - Bits 6:0 give ``W``, the words per slice and superframe, 0 to 96.
       SLVERR for a value above 96 or while ``ENABLE`` is 1.
   * - ``0x010``
     - ``RESTART``
     - WO
     - 0
     - Bit ``k`` written as 1 ends slice ``k``'s error state at the next
       superframe start. Reads 0.
   * - ``0x014``
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``LOCKED`` (the aligner is in Lock, read only), bit 1 ``LOF``
       (lock was dropped), bit 2 ``PARSE`` (a parse error), bit 3 ``LOST``
       (a word was lost), bit 4 ``SHORT`` (a short superframe). Bits 1 to 4
       are sticky and are cleared by writing 1 to them.
   * - ``0x018``
     - ``ALARM_MASK``
     - RW
     - 7
     - Bit 0 enables ``alarm_lof``, bit 1 ``alarm_parse``, bit 2
       ``alarm_lost_word``.
   * - ``0x01C``
     - ``PARSE_ERRORS``
     - RO, write clears
     - 0
     - Parse errors of all slices.
   * - ``0x020``
     - ``LOST_WORDS``
     - RO, write clears
     - 0
     - Lost words of all slices: a complete word that found the buffer busy,
       or a read that found a slice's read buffer empty.
   * - ``0x024``
     - ``SHORT_FRAMES``
     - RO, write clears
     - 0
     - Short superframes, one per slice and superframe.
   * - ``0x028``
     - ``SUPERFRAMES``
     - RO, write clears
     - 0
     - Alignment cycles in Lock, from the one on which lock is gained, less
       the one with the fourth miss.
   * - ``0x040`` to ``0x05C``
     - ``PARITY0`` to ``PARITY7``
     - RW
     - ``0xAAAAAAAA``
     - ``PARITYk`` holds pattern bits ``32k+31`` to ``32k``. SLVERR while
       ``ENABLE`` is 1.

The counters are 16 bits wide (bits 31:16 read 0) and stop at ``0xFFFF``.
Events of several slices in one clock all count. A write of any value to a
counter clears it; an event in the same ``axi_aclk`` cycle as the clearing
write may or may not be counted (the order is free). A sticky ``STATUS`` bit
whose event comes in the same ``axi_aclk`` cycle as the write that clears it
stays set.

``CODEBOOK``, ``WORDS`` and ``PARITY`` can change only while ``ENABLE`` is 0.
A write of ``ENABLE`` takes effect on the symbol path in some clock from the
one in which the write is accepted to 16 ``clk`` cycles after ``s_axi_bvalid``
rises, and a loss of lock within 16 cycles after the clock in which it
happens. An alignment cycle within such a window may or may not start a
superframe that leaves (when it leaves, it is exact).
The reset value of ``PARITY`` (32 parity signs in each quarter) is legal for
every codebook.

Alarms
------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``alarm_lof``
     - ``STATUS.LOF`` and ``ALARM_MASK`` bit 0.
   * - ``alarm_parse``
     - ``STATUS.PARSE`` and ``ALARM_MASK`` bit 1.
   * - ``alarm_lost_word``
     - ``STATUS.LOST`` and ``ALARM_MASK`` bit 2.

The alarms are registered on ``axi_aclk`` and follow the status bits within
two ``axi_aclk`` cycles.

Scan
----

``scan_en`` selects shift, and ``scan_in`` and ``scan_out`` are as wide as
the number of chains (``TOP_SCAN_CHAINS``, set in the RTL package). In the
RTL the chains are not yet stitched: ``scan_out`` is low and ``scan_en``
reaches only the clock gates' test enables. Functional tests hold ``scan_en``
low.

Typical use
-----------

1. Leave both resets, write ``CODEBOOK``, ``WORDS`` and ``PARITY`` for the
   line rate, then write ``CTRL.ENABLE`` as 1.
2. The aligner locks on the third alignment cycle it sees. The superframe that
   begins there leaves on ``col_data`` after the next alignment cycle, and
   every later one follows it.
3. Poll ``STATUS`` or wait for an alarm. After a parse error in slice ``k``,
   write ``RESTART`` bit ``k``; the slice resumes at the next superframe.
