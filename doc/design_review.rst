Design review
=============

The plan was reviewed before design work by reviewers given only the
requirements and the plan. Rows R1 to R4 came from a second review of the
plan, done by reading it with nothing run. Row R5 was found while deriving
the read-port contract. Rows S1 to S5 came from the review of release 1.1's spare
cells and metal-only change, given the requirements and the plan. Whether the
covering test or run has passed is tracked in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With a valid every clock, cycle 254 is decoded when cycle 255 enters,
       and cycle 255 was decoded at once in the same clock. One clock then
       takes 128 amplitudes and can finish two words, and the holding
       register loses a word every superframe.
     - Serious
     - Cycle 255 is decoded one clock after it enters, in the slot that the
       next alignment cycle leaves free.
     - Bench runs gaps (valid gaps around cycle 255) and workload.
   * - O2
     - The alternating port writes at most 128 bits per clock. A shaping code
       with 1, 2, 3 and 3 bits per amplitude averages 112 bits per cycle but
       gives 192 in one cycle on a run of its rarest codeword.
     - Serious
     - The codebooks are built under a bound of 256 stream bits in any two
       payload cycles, and each codebook has a least number of parity signs
       in two adjacent quarters.
     - The local-rate check in the model's tests, and bench run worst_rate.
   * - O3
     - With one running write address, a word lost in superframe ``n`` made
       the gearbox take word 0 of ``n+1`` as the last word of ``n``, and
       every later superframe stayed one word off until a reset.
     - Minor
     - Each superframe has its own half, a written count per half, and reads
       beyond the count return zeros.
     - Bench run overflow.
   * - O4
     - A one-clock event from a slice can end before the next ``axi_aclk``
       edge, so counters on ``axi_aclk`` miss about half of the events.
     - Minor
     - Events are counted and held in the core domain, and the register
       block reads the counts.
     - Bench run overflow (lost words on both phases of ``axi_aclk``).
   * - O5
     - A restart at payload cycle 102 cleared the carry in mid-superframe, so
       the rest of it was parsed from the wrong amplitude and parity quarter.
       The restart was broadcast and restarted all eight slices.
     - Minor
     - ``RESTART`` only arms the exit, which is taken at the next superframe
       start, and ``cfg_restart`` is one net per slice.
     - Bench run parse_errors.
   * - L1
     - The slice gate opened from a register that saw ``sym_valid`` only at
       the edge that should already capture data. The alignment cycle and
       payload cycle 1 were lost after every relock.
     - Serious
     - Every wake comes one cycle ahead. A slice wakes on the raw
       ``sym_active``, which rises with the alignment slot, and the top's
       input registers are ungated with a load enable.
     - Bench runs relock and idle.
   * - L2
     - At power-up nothing is active, so the root gates stayed closed during
       reset and the synchronous reset never reached the gated flops.
       Pointers and valid bits stayed unknown, and a core reset with the
       carrier down left stale state.
     - Serious
     - Every root enable is forced on while its reset is asserted and for
       one clock after.
     - The four-state simulation in which no control output is unknown after
       reset, and bench runs core_reset and idle.
   * - L3
     - After loss of frame, a core reset or an AXI reset, the gearbox read
       the previous superframe from a stale or empty half and raised
       lost-word alarms.
     - Serious
     - When activity ends every slice discards what it holds, and the
       gearbox reads from the second superframe start after activity
       begins.
     - Bench runs relock, core_reset and axi_reset.
   * - L4
     - Padding a short superframe with 10 missing words after cycle 255 used
       the write slots of the next superframe and lost six of its words.
       After the late change this is the normal recovery path.
     - Serious
     - Nothing is written to pad, and reads beyond the written count return
       zeros.
     - Bench run parse_errors, before the late change and after it (the
       changed design's bench, record Late change).
   * - L5
     - ``WORDS`` accepted 97 to 127. At 127 the gearbox needs 339 clocks for a
       256-clock superframe and falls behind without bound.
     - Minor
     - A write above 96 gets SLVERR and leaves the register unchanged.
     - Bench run registers.
   * - L6
     - The case of O4 seen at the alarm. One lost word could leave
       ``alarm_lost_word`` low.
     - Minor
     - As O4. The alarm follows the status held in the core domain.
     - Bench run overflow.
   * - L7
     - An error in payload cycles 253 to 255 reaches the carry after the
       port's ``sym_sf_start`` has passed, so the late change's clear could
       miss it. A head codeword running past cycle 255 matched on fill and
       was stored as data.
     - Minor
     - The clear uses the start that travels with its slot to the carry
       stage, and a codeword past cycle 255 is a parse error.
     - Bench run parse_errors (errors in payload cycles 1, 128 and 255, and
       a head running past cycle 255), on the frozen design and on the
       changed one.
   * - B1
     - The 4,000 scan flops alone take 1,458 um², so an 80 by 96 um slice at
       54% leaves 0.052 um² for each other cell. A realistic count of about
       3,000 um² gives 68% in that outline.
     - Serious
     - The core is sized from 54% starting utilization with the scan flops
       in, planned at about 92 by 96 um and built at 91.962 by 101.520 um,
       and the top grows to 466.992 by 291.870 um.
     - The slice's floorplan check, which holds the starting utilization to
       54%.
   * - B2
     - The grid was sized for the die average of 3.5 W/mm² with feeds about
       42 um apart. The slice rows draw about 6 W/mm² and see about 3.4%
       drop, over the whole 3% limit.
     - Serious
     - The mesh and the feed pitch are sized for the slice rows, about 30 um
       per rail with each feed spread under its bump.
     - The IR check at both levels with the stated feed points.
   * - B3
     - The stage budget used flop delays below the kit's slow-corner scan
       flops. ``SDFHx1`` at SS takes 77 and 25 ps (LVT) or 105 and 33 ps
       (RVT), which leaves 741 or 707 ps and not 780.
     - Minor
     - The budget is restated with the kit's figures, and flops and clock
       buffers are LVT.
     - Placed timing at SS with the scan flops in.
   * - B4
     - An enable register clocked early to wake the gate in time is also a
       port register about 150 ps off the mean clock, which breaks the
       port skew rule. Clocked normally, it wakes late as in L1.
     - Minor
     - As L1. Any register that is still clocked early is listed as a
       timing offset with its reason.
     - The clocks check at the slice.
   * - B5
     - The named top stages alone hold about 6,700 flops, so 20 chains would
       carry 335 flops each, over the limit of 300.
     - Minor
     - The top gets at least 23 chains (28 in the RTL package), and its scan
       port one bit for every chain of both levels. Port buffers and
       repeaters are counted in the top's cells.
     - The chain limit of the scan stitch at both levels, the slice's
       floorplan check and the scan flush check.
   * - R1
     - The carrier is lost with ``sym_valid`` held low. Clocks without a
       valid count for nothing, so no miss is counted, lock stays and
       ``alarm_lof`` never rises. The window and the buffer keep the slices
       busy, and their open gates miss the idle limit.
     - Serious
     - Lock and Confirm drop after 512 clocks without ``sym_valid``, which
       sets LOF. When activity ends every slice discards what it holds, so
       its gate closes.
     - Bench run idle (carrier loss after traffic, then the idle window).
   * - R2
     - After the late change, a parse error in payload cycle 255 still costs
       the next superframe. Cycle 255 is decoded in the slot of the next
       alignment cycle, the error set and the start reach the carry
       together, and the set wins, so the error lasts until the start after.
     - Serious
     - In the late change the superframe start wins over an error from the
       old superframe, which is still counted, and the new superframe starts
       clean. The frozen design keeps set-wins.
     - Bench run parse_errors with an error in cycle 255, on the frozen
       design and on the changed one (record Late change).
   * - R3
     - After a resync the gearbox could read the half still being written.
       The half select toggled at each start, and a resync on lock falls on
       a start while one on enable does not.
     - Serious
     - The top sends the half with each start, as ``sym_half`` with
       ``sym_sf_start`` and ``rd_half`` with ``rd_sf_start``.
     - Bench run relock (disable and enable at several points in a
       superframe).
   * - R4
     - The plan both required padding writes for a short superframe, in the
       packer, and forbade them, in the framing rules, so the design could
       be built either way.
     - Minor
     - No padding. An incomplete last word is dropped, the missing words
       read as zeros, and a short superframe is counted once per slice.
     - Bench runs parse_errors (short superframes) and codebooks (short
       streams).
   * - R5
     - At ``W`` = 96 with a symbol every clock, the read of superframe ``n``
       runs 256 clocks from 40 clocks after the start of ``n+1``, so the
       read start of ``n+1`` reaches the slices while words 93 to 95 of
       ``n`` are still to be popped. A read port that drops its queue on
       ``rd_sf_start`` then loses them. Found while deriving the read-port
       contract for this plan.
     - Serious
     - The read port keeps one pending read start (its half and latched
       word count) and begins it once the current superframe's ``W`` words
       have been fetched. Only a resync empties the read port.
     - Bench run workload (unbroken output over consecutive superframes).
   * - S1
     - Making the late change again on a slice with spares deletes every
       spare flop. Its script removed each register that the changed
       netlist lacks and spliced its scan load onto its scan input, and
       spare flops are in no synthesized netlist. On a copy of the routed
       slice with two spare flops, the script picked both and stopped on
       the one whose output has no net.
     - Serious
     - Only registers that the frozen netlist has and the changed one lacks
       are removed, and never a cell named ``spare_*``. The stage lists its
       edits with their reasons, stops if a spare is gone, and the
       ``[frozen]`` exceptions are generated from that list.
     - The spare census of the changed slice against the frozen one
       (``make eco-check-spares``, which also holds each spare's cell to its
       kind), seen to fail on six broken copies, and
       the change on a copy of the routed slice with hand-made spares
       (record Late change, section Release 1.1).
   * - S2
     - A spare flop's clock cannot be chosen in metal. The stitcher needs
       every scan flop clocked, a spare on the core clock used as an
       ``axi_aclk`` register fails equivalence on its clock, and moving its
       clock pin mixes clocks on a chain and undoes its padded shift paths.
     - Serious
     - Each island holds spare flops on every clock branch it serves
       (``regs`` on ``axi_aclk``, ``cfg`` on ``clk``, ``core`` on the gated
       core clock, the slice's on its gated clock), placed before the clock
       tree so that they are its sinks, and stitched inside the chains of
       their clock. The metal-only change wires only the flop's D and the
       loads of its output.
     - The spare census of the changed top against the routed top (every
       spare flop on the same clock net), and the scan flush, clocks and
       crossings checks of ``demap_top_metal``.
   * - S3
     - Synthesis folds the constant ``ID`` into the read multiplexer, so no
       tie cell exists to move and ``0x02`` would need new gates.
     - Serious
     - ``ID[7:0]`` comes from eight kept tie pairs behind
       ``revision_ties``, each bit's opposite tie beside it with no load,
       and enters the read path as data under the index decode.
     - ``make check-revision`` on the top's synthesized and layout
       netlists (``0x01``, and ``0x02`` on the changed top), seen to fail on
       a swapped and a removed tie; equivalence of both tops; the bench
       reads ``ID`` (``0x50534D01``, and ``0x50534D02`` on the changed copy).
   * - S4
     - The kit has no 2:1 mux and no flop with an enable, and ``SDFHx1``
       has only ``QN``, so a spare list asking for a mux stops and the new
       mask bit needs a load enable, a synchronous reset and a true output.
     - Minor
     - The next state is built on complements with one AO22 and a NOR2 for
       the reset, and an inverter gives the true bit for the read-back. The
       ``regs`` island was sized with about twice the worked netlist's
       count of each kind.
     - The worked netlist in the plan (section Metal-only change): one
       flop and eight gates.
   * - S5
     - The new ``STATUS.SHORT`` term crosses from ``clk`` to ``axi_aclk``,
       the class that held most of the top's hold cells, and one gate gives
       little delay at FF.
     - Minor
     - The term joins the ``STATUS.LOST`` path after its last gate, ahead
       of its buffer and long wire to the alarm register. Spare hold cells
       of the ``regs`` island stand by (``METAL_SHORT_HOLD``) and were not
       needed.
     - FF hold of ``demap_top_metal`` on extracted wires, and the stage's
       report of the paths through the new term.
   * - S6
     - The ``regs`` island's centre falls on slice 4, and the clearance
       rule set the island in the south strip, 130 um from the read decode
       and ``ALARM_MASK`` in the corridor. The metal-only change then hung
       that wire on an ``AND3x1`` and an ``INVx1``, and sign-off found max
       slew broken at SS on nine pins (0.451 ns against 0.32), while the
       stage, which did not read its own electrical report, had passed.
     - Serious
     - The island is moved 70 um north into the corridor beside the read
       path (``TOP_SPARE_SHIFT_regs``), and the stage stops on any slew,
       load or fanout limit broken at either corner.
     - The stage on the candidate's layout fails on the same nine pins;
       the electrical check of ``demap_top_metal`` in the release run
       (record Release 1.1).
