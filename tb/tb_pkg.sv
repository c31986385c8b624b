// Stimulus, reference model and scoreboard of the demapper testbench
`timescale 1ns/1ps
package tb_pkg;

  // framing
  localparam int SLICES = 8;
  localparam int DIMS = 64;
  localparam int SF_CYCLES = 256;
  localparam int LAST_CYCLE = 255;
  localparam int LONGEST = 5;
  localparam int KEY_BITS = 2 * LONGEST;
  localparam int SEQUENCES = 1 << KEY_BITS;
  localparam int HEADS = 1 << LONGEST;
  localparam int CODEBOOKS = 4;
  localparam int MAX_WORDS = 96;
  localparam int WORD_BITS = 256;
  localparam int LANES = 3;
  localparam int ALIGN_ERRORS = 3;
  localparam int LOCK_MISSES = 4;
  localparam int CARRIER_TIMEOUT = 512;
  localparam int FIRST_WORD_WINDOW = 64;
  localparam logic [127:0] ALIGN_AMP = 128'hae822674_121e4f14_ad8a8a93_0c0041f4;
  localparam logic [63:0] ALIGN_SIGN = 64'h8f9c1493_725652af;

  // ENABLE acts within 16 clocks after its write response and a loss of lock
  // within 16 clocks after the clock in which it happens. A RESTART accepted
  // within 16 clocks of the clock in which an alignment cycle enters may act
  // at that start or at the next one.
  localparam int ENABLE_LATENCY = 16;
  localparam int LOCK_LOSS_LATENCY = 16;
  localparam int RESTART_GUARD = 16;
  localparam int EVENT_ALARM_LATENCY = 40;
  localparam int WRITE_ALARM_LATENCY = 12;

  // bench storage
  localparam int TIMELINE_SIZE = 65536;
  localparam int STREAM_SIZE = 40000;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CODEBOOK = 12'h008;
  localparam logic [11:0] REG_WORDS = 12'h00C;
  localparam logic [11:0] REG_RESTART = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ALARM_MASK = 12'h018;
  localparam logic [11:0] REG_PARSE_ERRORS = 12'h01C;
  localparam logic [11:0] REG_LOST_WORDS = 12'h020;
  localparam logic [11:0] REG_SHORT_FRAMES = 12'h024;
  localparam logic [11:0] REG_SUPERFRAMES = 12'h028;
  localparam logic [11:0] REG_PARITY = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h50534D01;
  localparam logic [31:0] PARITY_RESET = 32'hAAAAAAAA;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // STATUS bits
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_LOF = 1;
  localparam int STATUS_PARSE = 2;
  localparam int STATUS_LOST = 3;
  localparam int STATUS_SHORT = 4;

  // stimulus kinds
  localparam int MODE_RANDOM = 0;
  localparam int MODE_FILL = 1;
  localparam int MODE_WORST = 2;
  localparam int ERROR_NONE = 0;
  localparam int ERROR_NO_MATCH = 1;
  localparam int ERROR_PAST_END = 2;

  // aligner states and events
  localparam int HUNT = 0;
  localparam int CONFIRM = 1;
  localparam int LOCK = 2;
  localparam int EVENT_NONE = 0;
  localparam int EVENT_LOCK = 1;
  localparam int EVENT_START = 2;
  localparam int EVENT_LOST_FRAME = 3;
  localparam int EVENT_LOST_CARRIER = 4;

  // what a superframe may do at the output
  localparam int SEND_UNKNOWN = -1;
  localparam int SEND_NO = 0;
  localparam int SEND_MUST = 1;
  localparam int SEND_MAY = 2;
  localparam int OUT_WAITING = 0;
  localparam int OUT_SENDING = 1;
  localparam int OUT_DONE = 2;
  localparam int OUT_TRUNCATED = 3;
  localparam int OUT_NOT_SENT = 4;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (error_count == 61)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // Codebooks

  // Sequences are written first index first, so the first index is in the top two bits.
  int rank_of [SEQUENCES];
  logic [KEY_BITS-1:0] head_order [HEADS];
  int least_parity_table [CODEBOOKS];

  function automatic int sequence_energy(logic [KEY_BITS-1:0] indices);
    int energy;
    energy = 0;
    for (int i = 0; i < LONGEST; i++) begin
      int level;
      level = 2 * int'(indices[2*i +: 2]) + 1;
      energy += level * level;
    end
    return energy;
  endfunction

  function automatic int head_count(int codebook);
    return 1 << (LONGEST - 3 + codebook);
  endfunction

  function automatic int head_bits(int codebook);
    return LONGEST - 2 + codebook;
  endfunction

  // Most amplitude payload bits of the codewords that start in two payload
  // cycles, over every entry point a head of the cycle before can leave.
  function automatic int pair_payload_worst(int codebook);
    int best;
    best = 0;
    for (int entry = 0; entry < LONGEST; entry++) begin
      int gain [2*DIMS+1];
      for (int p = 0; p <= 2 * DIMS; p++)
        gain[p] = 0;
      for (int p = 2 * DIMS - 1; p >= entry; p--) begin
        int fill;
        int head;
        fill = 1 + gain[p + 1];
        head = head_bits(codebook) + ((p + LONGEST < 2 * DIMS) ? gain[p + LONGEST] : 0);
        gain[p] = (head > fill) ? head : fill;
      end
      if (gain[entry] > best)
        best = gain[entry];
    end
    return best;
  endfunction

  function automatic void build_codebooks();
    longint keys [$];
    for (int value = 0; value < SEQUENCES; value++)
      rank_of[value] = -1;
    for (int value = SEQUENCES / 4; value < SEQUENCES; value++)
      keys.push_back(longint'(sequence_energy(KEY_BITS'(value))) * SEQUENCES + value);
    keys.sort();
    for (int rank = 0; rank < HEADS; rank++) begin
      head_order[rank] = KEY_BITS'(keys[rank] % SEQUENCES);
      rank_of[int'(keys[rank] % SEQUENCES)] = rank;
    end
    for (int codebook = 0; codebook < CODEBOOKS; codebook++) begin
      int least;
      least = pair_payload_worst(codebook) + 2 * DIMS - WORD_BITS;
      least_parity_table[codebook] = (least > 0) ? least : 0;
    end
  endfunction

  function automatic int head_rank(logic [KEY_BITS-1:0] indices, int codebook);
    int rank;
    rank = rank_of[indices];
    if (rank >= head_count(codebook))
      rank = -1;
    return rank;
  endfunction

  function automatic logic [KEY_BITS-1:0] digits_to_sequence(string digits);
    logic [KEY_BITS-1:0] indices;
    indices = '0;
    for (int i = 0; i < LONGEST && i < digits.len(); i++)
      indices[KEY_BITS - 1 - 2*i -: 2] = 2'(digits.getc(i) - "0");
    return indices;
  endfunction

  function automatic string sequence_text(logic [KEY_BITS-1:0] indices);
    string text;
    text = "";
    for (int i = 0; i < LONGEST; i++)
      text = {text, $sformatf("%0d", indices[KEY_BITS - 1 - 2*i -: 2])};
    return text;
  endfunction

  // PARITY ones in every pair of adjacent quarters
  function automatic int least_pair_parity(logic [255:0] parity);
    int least;
    least = 2 * DIMS;
    for (int q = 0; q < 4; q++) begin
      int ones;
      ones = $countones(parity[64*q +: 64]) + $countones(parity[64*((q + 1) % 4) +: 64]);
      if (ones < least)
        least = ones;
    end
    return least;
  endfunction

  function automatic bit parity_legal(int codebook, logic [255:0] parity);
    return least_pair_parity(parity) >= least_parity_table[codebook];
  endfunction

  // Our table against the listed codewords, the codebook table and the RTL package
  function automatic void check_codebooks();
    string listed [32];
    int listed_least [CODEBOOKS];
    listed = '{"10000", "10001", "10010", "10100", "11000", "10011", "10101", "10110",
               "11001", "11010", "11100", "20000", "10002", "10020", "10111", "10200",
               "11011", "11101", "11110", "12000", "20001", "20010", "20100", "21000",
               "10012", "10021", "10102", "10120", "10201", "10210", "11002", "11020"};
    listed_least = '{2, 3, 4, 30};
    if (head_count(CODEBOOKS - 1) != 32)
      fail($sformatf("codebook 3 has %0d head codewords, specification lists 32", head_count(CODEBOOKS - 1)));
    for (int rank = 0; rank < 32 && rank < HEADS; rank++)
      if (listed[rank].len() != LONGEST || head_order[rank] != digits_to_sequence(listed[rank]))
        fail($sformatf("head codeword %0d is %s, specification lists %s", rank,
                       sequence_text(head_order[rank]), listed[rank]));
    for (int codebook = 0; codebook < CODEBOOKS; codebook++)
      if (least_parity_table[codebook] != listed_least[codebook])
        fail($sformatf("codebook %0d needs %0d parity signs per quarter pair, specification lists %0d",
                       codebook, least_parity_table[codebook], listed_least[codebook]));

    if (demap_codebook_pkg::LONGEST != LONGEST || demap_codebook_pkg::KEY_BITS != KEY_BITS
        || demap_codebook_pkg::RANK_BITS != LONGEST) begin
      fail($sformatf("codebook package has LONGEST %0d, KEY_BITS %0d, RANK_BITS %0d; the bench has LONGEST %0d",
                     demap_codebook_pkg::LONGEST, demap_codebook_pkg::KEY_BITS,
                     demap_codebook_pkg::RANK_BITS, LONGEST));
      return;
    end
    for (int value = 0; value < SEQUENCES; value++) begin
      logic [demap_codebook_pkg::KEY_BITS-1:0] key;
      logic [demap_codebook_pkg::RANK_BITS:0] packaged;
      for (int i = 0; i < LONGEST; i++)
        key[2*i +: 2] = value[KEY_BITS - 1 - 2*i -: 2];
      packaged = demap_codebook_pkg::head_rank(key);
      if (packaged[demap_codebook_pkg::RANK_BITS] != (rank_of[value] >= 0)
          || (packaged[demap_codebook_pkg::RANK_BITS]
              && int'(packaged[demap_codebook_pkg::RANK_BITS-1:0]) != rank_of[value]))
        fail($sformatf("codebook package disagrees on sequence %s", sequence_text(KEY_BITS'(value))));
    end
    for (int codebook = 0; codebook < CODEBOOKS; codebook++) begin
      if (demap_codebook_pkg::head_bits(2'(codebook)) != head_bits(codebook))
        fail($sformatf("codebook package gives %0d head bits for codebook %0d",
                       demap_codebook_pkg::head_bits(2'(codebook)), codebook));
      for (int rank = 0; rank < HEADS; rank++) begin
        logic [demap_codebook_pkg::RANK_BITS-1:0] place;
        place = rank[demap_codebook_pkg::RANK_BITS-1:0];
        if (demap_codebook_pkg::head_in_codebook(2'(codebook), place) != (rank < head_count(codebook)))
          fail($sformatf("codebook package has rank %0d %0s codebook %0d", rank,
                         demap_codebook_pkg::head_in_codebook(2'(codebook), place) ? "in" : "outside of", codebook));
      end
    end
  endfunction

  // Stimulus plan of one superframe
  class frame_plan;
    int mode [SLICES];
    int head_permille [SLICES];
    int error_kind [SLICES];
    int error_cycle [SLICES];
    int error_dim [SLICES];
    int error_entry [SLICES];
    int worst_from [SLICES];
    int align_errors;
    int gap_before_last;
    int gap_after_last;

    function new(int mode_all, int permille);
      for (int k = 0; k < SLICES; k++) begin
        mode[k] = mode_all;
        head_permille[k] = permille;
        error_kind[k] = ERROR_NONE;
        error_cycle[k] = 0;
        error_dim[k] = 0;
        error_entry[k] = -1;
        worst_from[k] = 1;
      end
      align_errors = $urandom_range(0, ALIGN_ERRORS);
      gap_before_last = 0;
      gap_after_last = 0;
    endfunction

    function void set_slice(int slice, int slice_mode, int permille);
      mode[slice] = slice_mode;
      head_permille[slice] = permille;
    endfunction

    // The worst mode sends fill codewords before payload cycle 'cycle'.
    function void set_worst_from(int slice, int cycle);
      worst_from[slice] = cycle;
    endfunction

    function void set_gaps(int ahead, int behind);
      gap_before_last = ahead;
      gap_after_last = behind;
    endfunction

    function void set_align_errors(int errors);
      align_errors = errors;
    endfunction

    function void set_error(int slice, int kind, int cycle, int dim);
      error_kind[slice] = kind;
      error_cycle[slice] = cycle;
      error_dim[slice] = dim;
    endfunction

    // The parse enters the group of four dimensions that holds a no-match
    // start at offset 'offset' of that group.
    function void set_error_entry(int slice, int offset);
      error_entry[slice] = offset;
    endfunction
  endclass

  // One superframe: symbols, configuration in force and expected words
  class superframe;
    int index;
    logic [1023:0] amp [SF_CYCLES];
    logic [511:0] sign [SF_CYCLES];
    int entry [SF_CYCLES];
    int sent_cycles;
    int start_clock;
    int next_start;
    bit abandoned;
    int gap_before_last;
    int gap_after_last;

    int codebook;
    int words;
    logic [255:0] parity;

    int planned_error_cycle [SLICES];
    logic [255:0] expected [SLICES][MAX_WORDS];
    int stream_bits [SLICES];
    int error_cycle [SLICES];
    int error_dim [SLICES];
    int error_entry [SLICES];
    int stream_to [SLICES][SF_CYCLES];
    bit unparsed [SLICES];
    bit short_slice [SLICES];

    // A RESTART near this start may or may not have ended the slice's error
    // state at it; word 0 of the slice tells which (restart_resolved).
    bit restart_either [SLICES];
    bit restart_resolved [SLICES];
    int slice_pair_bits [SLICES];
    int max_pair_bits;
    int quarter_pair_bits [4];
    bit legal;

    // SHORT_FRAMES and STATUS.SHORT accounting
    bit counts_shorts;
    bit short_settled;
    bit count_unsure;
    bit status_unsure;
    bit last_word_lost [SLICES];
    int lost_positions [$];

    int send;
    int out_state;
    int words_seen;
    int wrong_words;
    int first_clock;
    int last_clock;

    function new(int number);
      index = number;
      sent_cycles = 0;
      start_clock = -1;
      next_start = -1;
      abandoned = 0;
      gap_before_last = 0;
      gap_after_last = 0;
      codebook = 0;
      words = 0;
      parity = '0;
      max_pair_bits = 0;
      legal = 1;
      counts_shorts = 0;
      short_settled = 0;
      count_unsure = 0;
      status_unsure = 0;
      for (int q = 0; q < 4; q++)
        quarter_pair_bits[q] = 0;
      send = SEND_UNKNOWN;
      out_state = OUT_WAITING;
      words_seen = 0;
      wrong_words = 0;
      first_clock = -1;
      last_clock = -1;
      for (int c = 0; c < SF_CYCLES; c++) begin
        amp[c] = '0;
        sign[c] = '0;
        entry[c] = -1;
      end
      for (int k = 0; k < SLICES; k++) begin
        planned_error_cycle[k] = 0;
        stream_bits[k] = 0;
        error_cycle[k] = 0;
        error_dim[k] = 0;
        error_entry[k] = 0;
        unparsed[k] = 0;
        short_slice[k] = 0;
        restart_either[k] = 0;
        restart_resolved[k] = 0;
        slice_pair_bits[k] = 0;
        last_word_lost[k] = 0;
        for (int j = 0; j < MAX_WORDS; j++)
          expected[k][j] = '0;
      end
    endfunction

    function logic [1:0] amp_at(int cycle, int slice, int dim);
      return amp[cycle][128*slice + 2*dim +: 2];
    endfunction

    function void set_amp(int cycle, int slice, int dim, logic [1:0] value);
      amp[cycle][128*slice + 2*dim +: 2] = value;
    endfunction

    function logic sign_at(int cycle, int slice, int dim);
      return sign[cycle][64*slice + dim];
    endfunction

    function int total_words();
      return SLICES * words;
    endfunction

    // Words can be lost only with an illegal setting and more than one
    // word of stream in two adjacent payload cycles.
    function bit may_lose(int slice);
      return !legal && slice_pair_bits[slice] > WORD_BITS;
    endfunction

    // Short slices once every word has been seen: word W-1 missing or lost
    function int short_count();
      int count;
      count = 0;
      for (int k = 0; k < SLICES; k++)
        if (short_slice[k] || last_word_lost[k])
          count++;
      return count;
    endfunction

    // Slices that may count as short before the words have been seen
    function int possible_short_count();
      int count;
      count = 0;
      for (int k = 0; k < SLICES; k++)
        if (short_slice[k] || (restart_either[k] && !restart_resolved[k]) || (words > 0 && may_lose(k)))
          count++;
      return count;
    endfunction

    // Word 0 of a slice whose RESTART may have acted at this start or at the
    // next: the parsed word, or zeros when the slice stayed in its error
    // state through this superframe. Any other word stays judged against the
    // parsed words.
    function void resolve_restart(int slice, logic [255:0] first_word);
      restart_resolved[slice] = 1;
      if (first_word === expected[slice][0] || first_word !== '0)
        return;
      unparsed[slice] = 1;
      short_slice[slice] = (words > 0);
      stream_bits[slice] = 0;
      for (int j = 0; j < MAX_WORDS; j++)
        expected[slice][j] = '0;
    endfunction

    function logic [255:0] word_in_order(int position);
      return expected[position % SLICES][position / SLICES];
    endfunction
  endclass

  // Transmitter side and reference parse
  class frame_encoder;
    bit stream [STREAM_SIZE];
    int cycle_bits [SF_CYCLES];
    bit worst_heads [2*DIMS];

    // Half of the no-match starts are heads of a larger codebook, the closest misses.
    function logic [KEY_BITS-1:0] no_match_sequence(int codebook);
      logic [KEY_BITS-1:0] indices;
      if (codebook < CODEBOOKS - 1 && $urandom_range(0, 1) == 1)
        return head_order[$urandom_range(head_count(codebook), HEADS - 1)];
      do
        indices = KEY_BITS'($urandom_range(SEQUENCES / 4, SEQUENCES - 1));
      while (head_rank(indices, codebook) >= 0);
      return indices;
    endfunction

    // Writes a sequence from (cycle, dim) on, spilling into the next cycle.
    function void put_sequence(superframe frame, int cycle, int slice, int dim, logic [KEY_BITS-1:0] indices);
      for (int i = 0; i < LONGEST; i++) begin
        logic [1:0] index;
        index = indices[KEY_BITS - 1 - 2*i -: 2];
        if (dim + i < DIMS)
          frame.set_amp(cycle, slice, dim + i, index);
        else
          frame.set_amp(cycle + 1, slice, dim + i - DIMS, index);
      end
    endfunction

    // Head or fill at each place of a window that gives the most payload
    // bits to the codewords starting in it; spill lets a head run past it.
    function void plan_worst(int codebook, int window, bit spill);
      int gain [2*DIMS+1];
      gain[window] = 0;
      for (int p = window - 1; p >= 0; p--) begin
        int fill;
        int head;
        fill = 1 + gain[p + 1];
        head = head_bits(codebook) + ((p + LONGEST <= window) ? gain[p + LONGEST] : 0);
        worst_heads[p] = (p + LONGEST <= window || spill) && head >= fill;
        gain[p] = worst_heads[p] ? head : fill;
      end
    endfunction

    function void generate_symbols(superframe frame, frame_plan plan, int codebook);
      logic [191:0] align;
      int flips [$];
      frame.gap_before_last = plan.gap_before_last;
      frame.gap_after_last = plan.gap_after_last;

      // cycle 0: alignment word in group 0, the other groups carry nothing
      for (int i = 0; i < 32; i++)
        frame.amp[0][32*i +: 32] = $urandom;
      for (int i = 0; i < 16; i++)
        frame.sign[0][32*i +: 32] = $urandom;
      align = {ALIGN_SIGN, ALIGN_AMP};
      while (flips.size() < plan.align_errors) begin
        int position;
        bit seen;
        position = $urandom_range(0, 191);
        seen = 0;
        foreach (flips[i])
          if (flips[i] == position)
            seen = 1;
        if (!seen)
          flips.push_back(position);
      end
      foreach (flips[i])
        align[flips[i]] = ~align[flips[i]];
      frame.amp[0][127:0] = align[127:0];
      frame.sign[0][63:0] = align[191:128];

      // payload cycles
      for (int c = 1; c < SF_CYCLES; c++)
        for (int i = 0; i < 16; i++)
          frame.sign[c][32*i +: 32] = $urandom;
      for (int k = 0; k < SLICES; k++)
        generate_slice(frame, plan, codebook, k);
    endfunction

    // The worst mode repeats three cycles: two that carry the most payload
    // the codebook allows, then one of heads that ends on the cycle boundary,
    // so the next window starts at dimension 0 again. The windows start in
    // every quarter in turn.
    function void generate_slice(superframe frame, frame_plan plan, int codebook, int slice);
      int entry;
      bit placed;
      int kind;
      int boundary;
      int head_at;
      kind = plan.error_kind[slice];
      placed = (kind == ERROR_NONE);
      entry = 0;

      // absolute places of the group entry and of the head that leads to it
      boundary = -1;
      head_at = -1;
      if (kind == ERROR_NO_MATCH && plan.error_entry[slice] >= 0) begin
        boundary = DIMS * plan.error_cycle[slice] + plan.error_dim[slice] - plan.error_dim[slice] % 4
                   + plan.error_entry[slice];
        if (plan.error_entry[slice] > 0)
          head_at = boundary - LONGEST;
      end
      frame.planned_error_cycle[slice] = (kind == ERROR_NONE) ? 0 : plan.error_cycle[slice];
      for (int c = 1; c < SF_CYCLES; c++) begin
        int dim;
        int phase;
        dim = entry;
        phase = (c - 1) % 3;
        if (plan.mode[slice] == MODE_WORST && phase == 0)
          plan_worst(codebook, (c < LAST_CYCLE) ? 2 * DIMS : DIMS, c + 1 < LAST_CYCLE);
        while (dim < DIMS) begin
          bit head;
          int limit;
          if (!placed && kind == ERROR_NO_MATCH && c == plan.error_cycle[slice] && dim >= plan.error_dim[slice]
              && dim <= ((c < LAST_CYCLE) ? DIMS - 1 : DIMS - LONGEST)) begin
            put_sequence(frame, c, slice, dim, no_match_sequence(codebook));
            dim += LONGEST;
            placed = 1;
            continue;
          end
          if (!placed && kind == ERROR_PAST_END && c == LAST_CYCLE && dim == plan.error_dim[slice]) begin
            logic [KEY_BITS-1:0] indices;
            indices = head_order[$urandom_range(0, head_count(codebook) - 1)];
            for (int i = 0; dim + i < DIMS; i++)
              frame.set_amp(c, slice, dim + i, indices[KEY_BITS - 1 - 2*i -: 2]);
            dim = DIMS;
            placed = 1;
            continue;
          end

          // where a head codeword may end
          limit = (c < LAST_CYCLE) ? DIMS + LONGEST - 1 : DIMS;
          if (!placed && c == plan.error_cycle[slice])
            limit = plan.error_dim[slice];

          // A head from the cycle before must not run past the planned
          // no-match start, so that start lands on the planned dimension.
          if (!placed && kind == ERROR_NO_MATCH && c + 1 == plan.error_cycle[slice]
              && DIMS + plan.error_dim[slice] < limit)
            limit = DIMS + plan.error_dim[slice];

          // planned group entry
          if (!placed && boundary >= 0 && DIMS * c + dim == head_at) begin
            put_sequence(frame, c, slice, dim, head_order[$urandom_range(0, head_count(codebook) - 1)]);
            dim += LONGEST;
            continue;
          end
          if (!placed && boundary >= 0 && DIMS * c + dim < boundary) begin
            int last_end;
            last_end = ((head_at >= 0) ? head_at : boundary) - DIMS * c;
            if (last_end < limit)
              limit = last_end;
          end
          head = 0;
          if (dim + LONGEST <= limit) begin
            case (plan.mode[slice])
              MODE_RANDOM: head = ($urandom_range(0, 999) < plan.head_permille[slice]);
              MODE_WORST: head = (c < plan.worst_from[slice]) ? 0
                                 : (phase == 2) ? (dim + LONGEST <= DIMS) : worst_heads[phase * DIMS + dim];
              default: head = 0;
            endcase
          end
          if (head) begin
            put_sequence(frame, c, slice, dim, head_order[$urandom_range(0, head_count(codebook) - 1)]);
            dim += LONGEST;
          end else begin
            frame.set_amp(c, slice, dim, 2'd0);
            dim += 1;
          end
        end
        entry = dim - DIMS;
      end
    endfunction

    // Expected stream and words of every slice, from the symbols alone
    function void reference(superframe frame);
      frame.max_pair_bits = 0;
      for (int q = 0; q < 4; q++)
        frame.quarter_pair_bits[q] = 0;
      for (int k = 0; k < SLICES; k++) begin
        int kept;
        int complete;
        for (int j = 0; j < MAX_WORDS; j++)
          frame.expected[k][j] = '0;
        frame.error_cycle[k] = 0;
        frame.error_dim[k] = 0;
        frame.error_entry[k] = 0;
        frame.stream_bits[k] = 0;
        for (int c = 0; c < SF_CYCLES; c++)
          frame.stream_to[k][c] = 0;
        frame.slice_pair_bits[k] = 0;
        if (frame.unparsed[k]) begin
          frame.short_slice[k] = (frame.words > 0);
          continue;
        end
        parse_slice(frame, k);
        complete = frame.stream_bits[k] / WORD_BITS;
        kept = (complete < frame.words) ? complete : frame.words;
        frame.short_slice[k] = (complete < frame.words);
        for (int j = 0; j < kept; j++)
          for (int i = 0; i < WORD_BITS; i++)
            frame.expected[k][j][i] = stream[WORD_BITS*j + i];
      end
    endfunction

    function void parse_slice(superframe frame, int slice);
      int length;
      int entry;
      int bits_per_head;
      int landed_group;
      int landed_at;
      length = 0;
      entry = 0;
      landed_at = 0;
      bits_per_head = head_bits(frame.codebook);
      for (int c = 0; c < SF_CYCLES; c++)
        cycle_bits[c] = 0;
      for (int c = 1; c < SF_CYCLES; c++) begin
        int cycle_start;
        int dim;
        int quarter;
        bit error;
        cycle_start = length;
        dim = entry;
        error = 0;
        landed_group = -1;
        while (dim < DIMS) begin
          logic [KEY_BITS-1:0] indices;
          int rank;
          if (dim / 4 != landed_group) begin
            landed_group = dim / 4;
            landed_at = dim % 4;
          end
          if (frame.amp_at(c, slice, dim) == 2'd0) begin
            stream[length] = 1'b0;
            length++;
            dim++;
            continue;
          end
          if (c == LAST_CYCLE && dim + LONGEST > DIMS) begin
            error = 1;
            break;
          end
          for (int i = 0; i < LONGEST; i++)
            indices[KEY_BITS - 1 - 2*i -: 2] = (dim + i < DIMS) ? frame.amp_at(c, slice, dim + i)
                                                                : frame.amp_at(c + 1, slice, dim + i - DIMS);
          rank = head_rank(indices, frame.codebook);
          if (rank < 0) begin
            error = 1;
            break;
          end
          stream[length] = 1'b1;
          length++;
          for (int b = bits_per_head - 2; b >= 0; b--) begin
            stream[length] = rank[b];
            length++;
          end
          dim += LONGEST;
        end
        if (error) begin
          length = cycle_start;
          frame.error_cycle[slice] = c;
          frame.error_dim[slice] = dim;
          frame.error_entry[slice] = landed_at;
          for (int rest = c; rest < SF_CYCLES; rest++)
            frame.stream_to[slice][rest] = length;
          break;
        end
        entry = dim - DIMS;
        quarter = (c - 1) % 4;
        for (int d = 0; d < DIMS; d++)
          if (!frame.parity[64*quarter + d]) begin
            stream[length] = frame.sign_at(c, slice, d);
            length++;
          end
        cycle_bits[c] = length - cycle_start;
        frame.stream_to[slice][c] = length;
      end
      frame.stream_bits[slice] = length;

      // stream bits of two adjacent payload cycles, by the quarter of the first
      for (int c = 1; c < LAST_CYCLE; c++) begin
        int pair;
        pair = cycle_bits[c] + cycle_bits[c + 1];
        if (pair > frame.slice_pair_bits[slice])
          frame.slice_pair_bits[slice] = pair;
        if (pair > frame.quarter_pair_bits[(c - 1) % 4])
          frame.quarter_pair_bits[(c - 1) % 4] = pair;
      end
      if (frame.slice_pair_bits[slice] > frame.max_pair_bits)
        frame.max_pair_bits = frame.slice_pair_bits[slice];
    endfunction
  endclass

  // Reference aligner, one call per clock that the DUT samples
  class aligner_model;
    int state;
    int match_count;
    int misses;
    int distance;
    int quiet;

    function new();
      clear();
    endfunction

    function void clear();
      state = HUNT;
      match_count = 0;
      misses = 0;
      distance = 0;
      quiet = 0;
    endfunction

    function int step(bit valid, int bit_errors);
      bit matched;
      matched = (bit_errors <= ALIGN_ERRORS);
      if (!valid) begin
        quiet++;
        if (quiet == CARRIER_TIMEOUT && state != HUNT) begin
          int was;
          was = state;
          clear();
          quiet = CARRIER_TIMEOUT;
          return (was == LOCK) ? EVENT_LOST_CARRIER : EVENT_NONE;
        end
        return EVENT_NONE;
      end
      quiet = 0;
      distance++;
      case (state)
        HUNT: begin
          if (matched) begin
            state = CONFIRM;
            match_count = 1;
            distance = 0;
          end
        end
        CONFIRM: begin
          if (distance == SF_CYCLES) begin
            if (matched) begin
              match_count++;
              distance = 0;
              if (match_count == 3) begin
                state = LOCK;
                misses = 0;
                return EVENT_LOCK;
              end
            end else begin
              state = HUNT;
              match_count = 0;
            end
          end
        end
        default: begin
          if (distance == SF_CYCLES) begin
            distance = 0;
            misses = matched ? 0 : misses + 1;
            if (misses == LOCK_MISSES) begin
              clear();
              return EVENT_LOST_FRAME;
            end
            return EVENT_START;
          end
        end
      endcase
      return EVENT_NONE;
    endfunction
  endclass

  // Output checking against the superframes received
  class scoreboard;
    byte activity [TIMELINE_SIZE];
    int inactive_sum [TIMELINE_SIZE];
    int unsure_sum [TIMELINE_SIZE];
    int settled_sum [TIMELINE_SIZE];
    int last_clock;

    superframe frames [$];
    superframe sending;
    int last_sent_index;
    int sending_position;
    bit count_losses;

    // slice parse state
    bit in_error [SLICES];
    bit restart_armed [SLICES];
    int restart_clock [SLICES];
    bit error_at_end [SLICES];
    int error_at_end_clock [SLICES];
    bit coincided [SLICES];

    // counts since the last clear
    int parse_errors;
    int short_min;
    int short_max;

    // STATUS.SHORT: sure settings, and whether a clear left it unknown
    int short_sticky_events;
    bit short_status_unknown;

    frame_encoder encoder;

    function new();
      encoder = new();
      last_clock = -1;
      sending = null;
      last_sent_index = -1;
      sending_position = 0;
      count_losses = 0;
      short_sticky_events = 0;
      short_status_unknown = 0;
      for (int t = 0; t < TIMELINE_SIZE; t++) begin
        activity[t] = 0;
        inactive_sum[t] = 0;
        unsure_sum[t] = 0;
        settled_sum[t] = 0;
      end
      clear_slices();
      clear_counts();
    endfunction

    function void clear_slices();
      for (int k = 0; k < SLICES; k++) begin
        in_error[k] = 0;
        restart_armed[k] = 0;
        restart_clock[k] = -1;
        error_at_end[k] = 0;
        error_at_end_clock[k] = -1;
        coincided[k] = 0;
      end
    endfunction

    function void clear_counts();
      parse_errors = 0;
      clear_short_frames();
    endfunction

    function void clear_short_frames();
      short_min = 0;
      short_max = 0;
      foreach (frames[i])
        if (!frames[i].short_settled)
          frames[i].count_unsure = 1;
    endfunction

    function void short_status_cleared();
      short_status_unknown = 0;
      foreach (frames[i])
        if (!frames[i].short_settled)
          frames[i].status_unsure = 1;
    endfunction

    // Activity of the demapper per clock: 0 inactive, 1 active, 2 either.
    // Settled marks inactive clocks from which on no old word may leave.
    function void record_activity(int clock, int value, bit settled);
      if (clock <= last_clock || clock >= TIMELINE_SIZE) begin
        fail($sformatf("bench timeline out of order at clock %0d", clock));
        return;
      end
      while (last_clock + 1 < clock) begin
        last_clock++;
        activity[last_clock] = 0;
        inactive_sum[last_clock] = (last_clock > 0 ? inactive_sum[last_clock - 1] : 0) + 1;
        unsure_sum[last_clock] = (last_clock > 0 ? unsure_sum[last_clock - 1] : 0) + 1;
        settled_sum[last_clock] = (last_clock > 0 ? settled_sum[last_clock - 1] : 0) + 1;
      end
      activity[clock] = byte'(value);
      inactive_sum[clock] = (clock > 0 ? inactive_sum[clock - 1] : 0) + (value == 0);
      unsure_sum[clock] = (clock > 0 ? unsure_sum[clock - 1] : 0) + (value != 1);
      settled_sum[clock] = (clock > 0 ? settled_sum[clock - 1] : 0) + (value == 0 && settled);
      last_clock = clock;
    endfunction

    // The clock in which an ENABLE write is taken was recorded before the
    // write was seen, and a cycle entering then may see either value.
    function void make_unsure(int clock, superframe current);
      if (clock != last_clock || activity[clock] == 2)
        return;
      if (activity[clock] == 0) begin
        inactive_sum[clock]--;
        settled_sum[clock] = (clock > 0 ? settled_sum[clock - 1] : 0);
      end
      unsure_sum[clock] = (clock > 0 ? unsure_sum[clock - 1] : 0) + 1;
      activity[clock] = 2;
      if (current != null)
        if (current.start_clock == clock)
          current.counts_shorts = 1;
    endfunction

    function int inactive_between(int first, int last);
      if (last > last_clock)
        last = last_clock;
      if (last < first)
        return 0;
      return inactive_sum[last] - (first > 0 ? inactive_sum[first - 1] : 0);
    endfunction

    function int unsure_between(int first, int last);
      if (last > last_clock)
        last = last_clock;
      if (last < first)
        return 0;
      return unsure_sum[last] - (first > 0 ? unsure_sum[first - 1] : 0);
    endfunction

    function int first_inactive(int first, int last);
      for (int t = first; t <= last && t <= last_clock; t++)
        if (activity[t] == 0)
          return t;
      return -1;
    endfunction

    function int settled_between(int first, int last);
      if (last > last_clock)
        last = last_clock;
      if (last < first)
        return 0;
      return settled_sum[last] - (first > 0 ? settled_sum[first - 1] : 0);
    endfunction

    function void classify(superframe frame);
      if (frame.send != SEND_UNKNOWN)
        return;
      if (frame.next_start < 0 || frame.abandoned)
        frame.send = SEND_NO;
      else if (inactive_between(frame.start_clock, frame.next_start) > 0)
        frame.send = SEND_NO;
      else if (unsure_between(frame.start_clock, frame.next_start) > 0)
        frame.send = SEND_MAY;
      else
        frame.send = SEND_MUST;
    endfunction

    // A new superframe enters at clock; the previous one is then complete.
    function void frame_started(superframe frame, int clock, bit active);
      if (frames.size() > 0) begin
        superframe previous;
        previous = frames[$];
        if (!previous.abandoned && previous.next_start < 0) begin
          if (previous.sent_cycles == SF_CYCLES)
            previous.next_start = clock;
          else
            previous.abandoned = 1;
        end
      end
      frame.start_clock = clock;
      frame.counts_shorts = active;
      frame.legal = parity_legal(frame.codebook, frame.parity);
      frames.push_back(frame);

      // Slice states at the superframe start. An error of payload cycle 255
      // found in this very clock wins over the start and over RESTART. A
      // RESTART accepted within RESTART_GUARD clocks before the start may act
      // here or at the next start.
      if (active) begin
        for (int k = 0; k < SLICES; k++) begin
          bit late;
          coincided[k] = error_at_end[k] && error_at_end_clock[k] == clock;
          if (error_at_end[k])
            in_error[k] = 1;
          error_at_end[k] = 0;
          late = restart_armed[k] && clock - restart_clock[k] <= RESTART_GUARD;
          if (late && coincided[k])
            fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of a start where a cycle 255 error coincides",
                           k, restart_clock[k], RESTART_GUARD));
          if (late && !in_error[k] && frame.planned_error_cycle[k] != 0)
            fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of the start of superframe %0d, which has a parse error",
                           k, restart_clock[k], RESTART_GUARD, frame.index));
          if (in_error[k] && restart_armed[k] && !coincided[k]) begin
            in_error[k] = 0;
            frame.restart_either[k] = late;
          end
          restart_armed[k] = 0;
          frame.unparsed[k] = in_error[k];
        end
      end else
        for (int k = 0; k < SLICES; k++)
          coincided[k] = 0;
      encoder.reference(frame);
      check_reference(frame);
    endfunction

    // A slice left open by a RESTART near the start must have no parse
    // error, so that both ways meet again at the next start.
    function void check_reference(superframe frame);
      for (int k = 0; k < SLICES; k++) begin
        if (frame.restart_either[k] && frame.planned_error_cycle[k] != 0)
          fail($sformatf("bench test construction: superframe %0d slice %0d has a parse error, but a RESTART within %0d clocks of its start leaves open whether it is parsed",
                         frame.index, k, RESTART_GUARD));
        if (!frame.unparsed[k] && frame.error_cycle[k] != frame.planned_error_cycle[k])
          fail($sformatf("bench encoder and reference parse disagree: superframe %0d slice %0d error cycle %0d, planned %0d",
                         frame.index, k, frame.error_cycle[k], frame.planned_error_cycle[k]));
      end
    endfunction

    // A payload cycle entered at clock; a parse error in it takes effect now,
    // one in payload cycle 255 in the next clock.
    function bit payload_cycle(superframe frame, int cycle, int clock, bit active);
      bit error_found;
      error_found = 0;
      if (!active)
        return 0;
      for (int k = 0; k < SLICES; k++)
        if (!frame.unparsed[k] && frame.error_cycle[k] == cycle) begin
          error_found = 1;
          parse_errors++;
          if (cycle == LAST_CYCLE) begin
            error_at_end[k] = 1;
            error_at_end_clock[k] = clock + 1;
          end else
            in_error[k] = 1;
        end
      return error_found;
    endfunction

    // A resync clears the error state and the RESTART requests.
    function void resync();
      clear_slices();
    endfunction

    // RESTART accepted at clock. Within RESTART_GUARD clocks after the start
    // of the current superframe it may still act at that start: a slice in
    // its error state then may parse the superframe or send zeros, and either
    // way parses the next one. frame_started judges one accepted within
    // RESTART_GUARD clocks before a start.
    function void restart_written(logic [7:0] mask, superframe current, int clock);
      bit early;
      early = 0;
      if (current != null)
        early = current.start_clock >= 0 && clock - current.start_clock <= RESTART_GUARD;
      for (int k = 0; k < SLICES; k++) begin
        if (!mask[k])
          continue;
        if (early && coincided[k])
          fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of a start where a cycle 255 error coincides",
                         k, clock, RESTART_GUARD));
        else if (early && current.unparsed[k]) begin
          current.unparsed[k] = 0;
          current.restart_either[k] = 1;
          in_error[k] = 0;
          encoder.reference(current);
          check_reference(current);
          continue;
        end else if (early && current.planned_error_cycle[k] != 0)
          fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of the start of superframe %0d, which has a parse error",
                         k, clock, RESTART_GUARD, current.index));
        restart_armed[k] = 1;
        restart_clock[k] = clock;
      end
    endfunction

    function void core_reset();
      clear_slices();
      clear_counts();
      short_status_cleared();
    endfunction

    // SHORT_FRAMES counts a slice's superframe at the latest when it leaves.
    // A superframe that left whole is known exactly; one that did not may
    // have been counted before it was dropped.
    function void settle_shorts(superframe frame);
      int count;
      if (frame.short_settled)
        return;
      frame.short_settled = 1;
      if (!frame.counts_shorts)
        return;
      if (frame.out_state == OUT_DONE) begin
        count = frame.short_count();
        short_max += count;
        if (!frame.count_unsure)
          short_min += count;
        if (count > 0 && !frame.status_unsure)
          short_sticky_events++;
        else if (count > 0)
          short_status_unknown = 1;
      end else begin
        count = frame.possible_short_count();
        short_max += count;
        if (count > 0)
          short_status_unknown = 1;
      end
    endfunction

    function void settle(superframe frame, int state);
      frame.out_state = state;
      settle_shorts(frame);
    endfunction

    // Short slices of superframes not settled yet, which the demapper may
    // already have counted.
    function int pending_shorts();
      int count;
      count = 0;
      foreach (frames[i])
        if (!frames[i].short_settled && frames[i].counts_shorts)
          count += frames[i].possible_short_count();
      return count;
    endfunction

    function bit short_exact();
      return short_min == short_max && pending_shorts() == 0;
    endfunction

    // Output side, once per clock, with the outputs that edge 'clock' produced
    function void check_clock(int clock, logic [2:0] valid, logic [767:0] data, logic sf_start);
      int lanes;
      case (valid)
        3'b000: lanes = 0;
        3'b001: lanes = 1;
        3'b011: lanes = 2;
        3'b111: lanes = 3;
        default: begin
          fail($sformatf("col_valid %b is not a lane prefix", valid));
          lanes = 0;
        end
      endcase
      for (int i = 0; i < LANES; i++)
        if (!valid[i] && data[256*i +: 256] !== '0)
          fail($sformatf("lane %0d without col_valid is not low", i));
      if (sf_start === 1'b1 && valid[0] !== 1'b1)
        fail("col_sf_start without a word in lane 0");

      if (sf_start === 1'b1)
        begin_frame(clock);

      if (!is_sending()) begin
        if (lanes > 0)
          fail($sformatf("%0d words leave outside any superframe", lanes));
        return;
      end

      begin
        int remaining;
        int wanted;
        remaining = sending.total_words() - sending_position;
        wanted = (remaining < LANES) ? remaining : LANES;
        if (lanes > wanted)
          fail($sformatf("superframe %0d: %0d words in a clock where %0d remain", sending.index, lanes, remaining));
        if (lanes > 0 && settled_between(sending.start_clock, clock) > 0)
          fail($sformatf("superframe %0d: stale word at clock %0d, the demapper was inactive from clock %0d",
                         sending.index, clock, first_inactive(sending.start_clock, clock)));
        for (int i = 0; i < lanes && i < wanted; i++)
          compare_word(data[256*i +: 256], clock, i);
        if (lanes < wanted) begin
          if (unsure_between(sending.start_clock, clock) > 0) begin
            sending.last_clock = clock;
            note($sformatf("superframe %0d cut after %0d of %0d words", sending.index,
                           sending_position, sending.total_words()));
            settle(sending, OUT_TRUNCATED);
          end else begin
            fail($sformatf("superframe %0d broken after %0d of %0d words (%0d lanes in a clock)",
                           sending.index, sending_position, sending.total_words(), lanes));
            settle(sending, OUT_TRUNCATED);
          end
        end else if (sending_position == sending.total_words()) begin
          sending.last_clock = clock;
          settle(sending, OUT_DONE);
        end
      end
    endfunction

    // With an illegal setting a word that can be lost may differ; all
    // other words must match.
    function void compare_word(logic [255:0] observed, int clock, int lane);
      logic [255:0] wanted;
      int slice;
      int word;
      slice = sending_position % SLICES;
      word = sending_position / SLICES;
      if (word == 0 && sending.restart_either[slice])
        sending.resolve_restart(slice, observed);
      wanted = sending.word_in_order(sending_position);
      if (observed !== wanted) begin
        sending.wrong_words++;
        if (count_losses && sending.may_lose(slice)) begin
          sending.lost_positions.push_back(sending_position);
          if (word == sending.words - 1)
            sending.last_word_lost[slice] = 1;
        end else
          fail($sformatf("superframe %0d slice %0d word %0d (lane %0d): got %h, expected %h",
                         sending.index, slice, word, lane, observed, wanted));
      end
      sending_position++;
      sending.words_seen++;
    endfunction

    function void begin_frame(int clock);
      superframe found;
      if (is_sending()) begin
        if (unsure_between(sending.start_clock, clock) > 0) begin
          sending.last_clock = clock - 1;
          settle(sending, OUT_TRUNCATED);
        end else begin
          fail($sformatf("col_sf_start while superframe %0d had %0d of %0d words out",
                         sending.index, sending_position, sending.total_words()));
          settle(sending, OUT_TRUNCATED);
        end
      end
      found = null;
      foreach (frames[i])
        if (frames[i].next_start >= 0 && frames[i].next_start < clock
            && clock <= frames[i].next_start + FIRST_WORD_WINDOW)
          found = frames[i];
      if (found == null) begin
        fail($sformatf("col_sf_start at clock %0d is not within %0d clocks after an alignment cycle",
                       clock, FIRST_WORD_WINDOW));
        sending = null;
        return;
      end
      classify(found);
      if (found.send == SEND_NO)
        fail($sformatf("superframe %0d (alignment cycles at clocks %0d and %0d) leaves at clock %0d although the demapper was inactive at clock %0d",
                       found.index, found.start_clock, found.next_start, clock,
                       first_inactive(found.start_clock, found.next_start)));
      else if (settled_between(found.start_clock, clock) > 0)
        fail($sformatf("superframe %0d leaves at clock %0d after the demapper stopped being active at clock %0d",
                       found.index, clock, first_inactive(found.start_clock, clock)));
      if (found.index <= last_sent_index || found.out_state != OUT_WAITING)
        fail($sformatf("superframe %0d leaves out of order", found.index));
      if (found.words == 0)
        fail($sformatf("superframe %0d leaves with WORDS 0", found.index));
      last_sent_index = found.index;
      found.out_state = OUT_SENDING;
      found.first_clock = clock;
      sending = found;
      sending_position = 0;
    endfunction

    function bit is_sending();
      if (sending == null)
        return 0;
      return sending.out_state == OUT_SENDING;
    endfunction

    // Superframes whose first word is overdue
    function void check_deadlines(int clock);
      foreach (frames[i]) begin
        superframe frame;
        frame = frames[i];
        if (frame.out_state != OUT_WAITING)
          continue;
        if (frame.abandoned) begin
          settle(frame, OUT_NOT_SENT);
          continue;
        end
        if (frame.next_start < 0 || clock <= frame.next_start + FIRST_WORD_WINDOW)
          continue;
        classify(frame);
        if (frame.send == SEND_MUST && frame.words > 0
            && unsure_between(frame.start_clock, frame.next_start + FIRST_WORD_WINDOW) == 0)
          fail($sformatf("superframe %0d (alignment at clock %0d) did not leave within %0d clocks of the next alignment cycle",
                         frame.index, frame.start_clock, FIRST_WORD_WINDOW));
        settle(frame, OUT_NOT_SENT);
      end
      while (frames.size() > 64 && frames[0].out_state >= OUT_DONE)
        void'(frames.pop_front());
    endfunction

    function superframe find(int index);
      foreach (frames[i])
        if (frames[i].index == index)
          return frames[i];
      return null;
    endfunction
  endclass

endpackage
