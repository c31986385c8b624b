// Stimulus, reference model and scoreboard of the demapper testbench
`timescale 1ns/1ps
package tb_pkg;

  // framing
  localparam int SLICES = 8;
  localparam int DIMS = 64;
  localparam int SF_CYCLES = 256;
  localparam int LAST_CYCLE = 255;
  localparam int LONGEST = 4;
  localparam int MAX_WORDS = 96;
  localparam int WORD_BITS = 256;
  localparam int LANES = 3;
  localparam int ALIGN_ERRORS = 3;
  localparam int LOCK_MISSES = 4;
  localparam int CARRIER_TIMEOUT = 512;
  localparam int FIRST_WORD_WINDOW = 64;
  localparam logic [127:0] ALIGN_AMP = 128'hae822674_121e4f14_ad8a8a93_0c0041f4;
  localparam logic [63:0] ALIGN_SIGN = 64'h8f9c1493_725652af;

  // No exact latency is given from an ENABLE write or a loss of lock to the
  // last word at the port, so we allow these bounds (clocks).
  localparam int ENABLE_LATENCY = 16;
  localparam int OUTPUT_LATENCY = 16;
  localparam int EVENT_ALARM_LATENCY = 40;
  localparam int WRITE_ALARM_LATENCY = 12;

  // bench storage
  localparam int TIMELINE_SIZE = 32768;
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

  // Sequences are written first index first, so the first index is in bits 7:6.
  int rank_of [256];
  logic [7:0] head_order [16];

  function automatic int sequence_energy(logic [7:0] indices);
    int energy;
    energy = 0;
    for (int i = 0; i < LONGEST; i++) begin
      int level;
      level = 2 * int'(indices[2*i +: 2]) + 1;
      energy += level * level;
    end
    return energy;
  endfunction

  function automatic void build_codebooks();
    int keys [$];
    for (int value = 0; value < 256; value++)
      rank_of[value] = -1;
    for (int value = 64; value < 256; value++)
      keys.push_back(sequence_energy(8'(value)) * 256 + value);
    keys.sort();
    for (int rank = 0; rank < 16; rank++) begin
      head_order[rank] = 8'(keys[rank] % 256);
      rank_of[keys[rank] % 256] = rank;
    end
  endfunction

  function automatic int head_count(int codebook);
    return 1 << (codebook + 1);
  endfunction

  function automatic int head_bits(int codebook);
    return LONGEST - 2 + codebook;
  endfunction

  function automatic int head_rank(logic [7:0] indices, int codebook);
    int rank;
    rank = rank_of[indices];
    if (rank >= head_count(codebook))
      rank = -1;
    return rank;
  endfunction

  function automatic logic [7:0] digits_to_sequence(string digits);
    logic [7:0] indices;
    for (int i = 0; i < LONGEST; i++)
      indices[7 - 2*i -: 2] = 2'(digits.getc(i) - "0");
    return indices;
  endfunction

  // Our table against the listed codewords and the RTL package
  function automatic void check_codebooks();
    string listed [16];
    listed = '{"1000", "1001", "1010", "1100", "1011", "1101", "1110", "2000",
               "1002", "1020", "1111", "1200", "2001", "2010", "2100", "1012"};
    if (demap_codebook_pkg::LONGEST != LONGEST)
      fail($sformatf("codebook package has LONGEST %0d", demap_codebook_pkg::LONGEST));
    for (int rank = 0; rank < 16; rank++)
      if (head_order[rank] != digits_to_sequence(listed[rank]))
        fail($sformatf("head codeword %0d is %h, specification lists %s", rank, head_order[rank], listed[rank]));
    for (int value = 0; value < 256; value++) begin
      logic [7:0] key;
      logic [4:0] packaged;
      for (int i = 0; i < LONGEST; i++)
        key[2*i +: 2] = value[7 - 2*i -: 2];
      packaged = demap_codebook_pkg::head_rank(key);
      if (packaged[4] != (rank_of[value] >= 0) || (packaged[4] && int'(packaged[3:0]) != rank_of[value]))
        fail($sformatf("codebook package disagrees on sequence %h", value[7:0]));
    end
    for (int codebook = 0; codebook < 4; codebook++)
      if (demap_codebook_pkg::head_bits(2'(codebook)) != head_bits(codebook))
        fail($sformatf("codebook package gives %0d head bits for codebook %0d",
                       demap_codebook_pkg::head_bits(2'(codebook)), codebook));
  endfunction

  // Stimulus plan of one superframe
  class frame_plan;
    int mode [SLICES];
    int head_permille [SLICES];
    int error_kind [SLICES];
    int error_cycle [SLICES];
    int error_dim [SLICES];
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
      end
      align_errors = $urandom_range(0, ALIGN_ERRORS);
      gap_before_last = 0;
      gap_after_last = 0;
    endfunction

    function void set_slice(int slice, int slice_mode, int permille);
      mode[slice] = slice_mode;
      head_permille[slice] = permille;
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
    bit unparsed [SLICES];
    bit short_slice [SLICES];
    bit lossy_slice [SLICES];
    int max_pair_bits;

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
        unparsed[k] = 0;
        short_slice[k] = 0;
        lossy_slice[k] = 0;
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

    // Slices that may count as short: short ones, and with an illegal
    // setting also those that lost words.
    function int short_count();
      int count;
      count = 0;
      for (int k = 0; k < SLICES; k++)
        if (short_slice[k] || lossy_slice[k])
          count++;
      return count;
    endfunction

    function int sure_short_count();
      int count;
      count = 0;
      for (int k = 0; k < SLICES; k++)
        if (short_slice[k])
          count++;
      return count;
    endfunction

    function logic [255:0] word_in_order(int position);
      return expected[position % SLICES][position / SLICES];
    endfunction
  endclass

  // Transmitter side and reference parse
  class frame_encoder;
    bit stream [STREAM_SIZE];
    int cycle_bits [SF_CYCLES];

    function logic [7:0] no_match_sequence(int codebook);
      logic [7:0] indices;
      do
        indices = 8'($urandom_range(64, 255));
      while (head_rank(indices, codebook) >= 0);
      return indices;
    endfunction

    // Writes a sequence from (cycle, dim) on, spilling into the next cycle.
    function void put_sequence(superframe frame, int cycle, int slice, int dim, logic [7:0] indices);
      for (int i = 0; i < LONGEST; i++) begin
        logic [1:0] index;
        index = indices[7 - 2*i -: 2];
        if (dim + i < DIMS)
          frame.set_amp(cycle, slice, dim + i, index);
        else
          frame.set_amp(cycle + 1, slice, dim + i - DIMS, index);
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

    function void generate_slice(superframe frame, frame_plan plan, int codebook, int slice);
      int entry;
      bit placed;
      int kind;
      kind = plan.error_kind[slice];
      placed = (kind == ERROR_NONE);
      entry = 0;
      frame.planned_error_cycle[slice] = (kind == ERROR_NONE) ? 0 : plan.error_cycle[slice];
      for (int c = 1; c < SF_CYCLES; c++) begin
        int dim;
        dim = entry;
        while (dim < DIMS) begin
          bit head;
          int limit;
          if (!placed && kind == ERROR_NO_MATCH && c == plan.error_cycle[slice]
              && dim >= plan.error_dim[slice] && dim <= DIMS - LONGEST) begin
            put_sequence(frame, c, slice, dim, no_match_sequence(codebook));
            dim += LONGEST;
            placed = 1;
            continue;
          end
          if (!placed && kind == ERROR_PAST_END && c == LAST_CYCLE && dim == plan.error_dim[slice]) begin
            logic [7:0] indices;
            indices = head_order[$urandom_range(0, head_count(codebook) - 1)];
            for (int i = 0; dim + i < DIMS; i++)
              frame.set_amp(c, slice, dim + i, indices[7 - 2*i -: 2]);
            dim = DIMS;
            placed = 1;
            continue;
          end

          // where a head codeword may end
          limit = (c < LAST_CYCLE) ? DIMS + LONGEST - 1 : DIMS;
          if (!placed && c == plan.error_cycle[slice])
            limit = plan.error_dim[slice];
          head = 0;
          if (dim + LONGEST <= limit) begin
            case (plan.mode[slice])
              MODE_RANDOM: head = ($urandom_range(0, 999) < plan.head_permille[slice]);
              MODE_WORST: head = (dim % LONGEST == LONGEST - 1)
                                 && !(dim == DIMS - 1 && $urandom_range(0, 3) == 0);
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
      for (int k = 0; k < SLICES; k++) begin
        int kept;
        int complete;
        for (int j = 0; j < MAX_WORDS; j++)
          frame.expected[k][j] = '0;
        frame.error_cycle[k] = 0;
        frame.stream_bits[k] = 0;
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
      length = 0;
      entry = 0;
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
        while (dim < DIMS) begin
          logic [7:0] indices;
          int rank;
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
            indices[7 - 2*i -: 2] = (dim + i < DIMS) ? frame.amp_at(c, slice, dim + i)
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
      end
      frame.stream_bits[slice] = length;
      for (int c = 1; c < LAST_CYCLE; c++)
        if (cycle_bits[c] + cycle_bits[c + 1] > frame.max_pair_bits)
          frame.max_pair_bits = cycle_bits[c] + cycle_bits[c + 1];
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
    int last_clock;

    superframe frames [$];
    superframe sending;
    int last_sent_index;
    int sending_position;
    bit count_losses;

    // slice parse state
    bit in_error [SLICES];
    bit restart_armed [SLICES];
    bit error_at_end [SLICES];

    // counts since the last clear
    int parse_errors;
    int short_min;
    int short_max;

    frame_encoder encoder;

    function new();
      encoder = new();
      last_clock = -1;
      sending = null;
      last_sent_index = -1;
      sending_position = 0;
      count_losses = 0;
      for (int t = 0; t < TIMELINE_SIZE; t++) begin
        activity[t] = 0;
        inactive_sum[t] = 0;
        unsure_sum[t] = 0;
      end
      clear_slices();
      clear_counts();
    endfunction

    function void clear_slices();
      for (int k = 0; k < SLICES; k++) begin
        in_error[k] = 0;
        restart_armed[k] = 0;
        error_at_end[k] = 0;
      end
    endfunction

    function void clear_counts();
      parse_errors = 0;
      short_min = 0;
      short_max = 0;
    endfunction

    // Activity of the demapper per clock: 0 inactive, 1 active, 2 either.
    function void record_activity(int clock, int value);
      if (clock <= last_clock || clock >= TIMELINE_SIZE) begin
        fail($sformatf("bench timeline out of order at clock %0d", clock));
        return;
      end
      while (last_clock + 1 < clock) begin
        last_clock++;
        activity[last_clock] = 0;
        inactive_sum[last_clock] = (last_clock > 0 ? inactive_sum[last_clock - 1] : 0) + 1;
        unsure_sum[last_clock] = (last_clock > 0 ? unsure_sum[last_clock - 1] : 0) + 1;
      end
      activity[clock] = byte'(value);
      inactive_sum[clock] = (clock > 0 ? inactive_sum[clock - 1] : 0) + (value == 0);
      unsure_sum[clock] = (clock > 0 ? unsure_sum[clock - 1] : 0) + (value != 1);
      last_clock = clock;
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
      frames.push_back(frame);

      // slice states at the superframe start
      if (active) begin
        for (int k = 0; k < SLICES; k++) begin
          if (error_at_end[k]) begin
            in_error[k] = 1;
            error_at_end[k] = 0;
          end else if (in_error[k] && restart_armed[k]) begin
            in_error[k] = 0;
          end
          restart_armed[k] = 0;
          frame.unparsed[k] = in_error[k];
        end
      end
      encoder.reference(frame);
      for (int k = 0; k < SLICES; k++)
        if (!frame.unparsed[k] && frame.error_cycle[k] != frame.planned_error_cycle[k])
          fail($sformatf("bench encoder and reference parse disagree: superframe %0d slice %0d error cycle %0d, planned %0d",
                         frame.index, k, frame.error_cycle[k], frame.planned_error_cycle[k]));
    endfunction

    // A payload cycle entered; a parse error found in it takes effect now.
    function bit payload_cycle(superframe frame, int cycle, bit active);
      bit error_found;
      error_found = 0;
      if (!active)
        return 0;
      for (int k = 0; k < SLICES; k++)
        if (!frame.unparsed[k] && frame.error_cycle[k] == cycle) begin
          error_found = 1;
          parse_errors++;
          if (cycle == LAST_CYCLE)
            error_at_end[k] = 1;
          else
            in_error[k] = 1;
        end
      return error_found;
    endfunction

    // The bench keeps RESTART writes clear of parse errors and superframe starts.
    function void restart_written(logic [7:0] mask, int clock, superframe current);
      if (current != null)
        if (current.sent_cycles < 32 || current.sent_cycles > SF_CYCLES - 32)
          fail("bench test construction: RESTART written too close to a superframe start");
      for (int k = 0; k < SLICES; k++) begin
        if (!mask[k])
          continue;
        restart_armed[k] = 1;
        if (current == null)
          continue;
        if (!current.unparsed[k] && current.error_cycle[k] > 0 && current.error_cycle[k] < LAST_CYCLE) begin
          int error_clock;
          error_clock = current.entry[current.error_cycle[k]];
          if (error_clock < 0 || error_clock > clock - 32)
            fail($sformatf("bench test construction: RESTART of slice %0d too close to its parse error", k));
        end
      end
    endfunction

    function void core_reset();
      clear_slices();
      clear_counts();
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
        if (inactive_between(sending.start_clock, clock - OUTPUT_LATENCY) > 0)
          fail($sformatf("superframe %0d: stale word after the demapper stopped being active", sending.index));
        for (int i = 0; i < lanes && i < wanted; i++)
          compare_word(data[256*i +: 256], clock, i);
        if (lanes < wanted) begin
          if (unsure_between(sending.start_clock, clock) > 0) begin
            cut_short(sending);
            sending.last_clock = clock;
            note($sformatf("superframe %0d cut after %0d of %0d words", sending.index,
                           sending_position, sending.total_words()));
          end else begin
            fail($sformatf("superframe %0d broken after %0d of %0d words (%0d lanes in a clock)",
                           sending.index, sending_position, sending.total_words(), lanes));
            sending.out_state = OUT_TRUNCATED;
          end
        end else if (sending_position == sending.total_words()) begin
          sending.out_state = OUT_DONE;
          sending.last_clock = clock;
          short_min += sending.sure_short_count();
          short_max += sending.short_count();
        end
      end
    endfunction

    // A cut superframe may or may not have counted its short slices.
    function void cut_short(superframe frame);
      frame.out_state = OUT_TRUNCATED;
      short_max += frame.short_count();
    endfunction

    // Short slices of superframes received but not yet out, which the
    // demapper may count as soon as they are received.
    function int pending_shorts();
      int count;
      count = 0;
      foreach (frames[i]) begin
        superframe frame;
        frame = frames[i];
        if (frame.next_start < 0 || frame.out_state > OUT_SENDING)
          continue;
        classify(frame);
        if (frame.send != SEND_NO)
          count += frame.short_count();
      end
      return count;
    endfunction

    function bit short_exact();
      return short_min == short_max && pending_shorts() == 0;
    endfunction

    function void compare_word(logic [255:0] observed, int clock, int lane);
      logic [255:0] wanted;
      int slice;
      int word;
      slice = sending_position % SLICES;
      word = sending_position / SLICES;
      wanted = sending.word_in_order(sending_position);
      if (observed !== wanted) begin
        sending.wrong_words++;
        if (count_losses)
          sending.lossy_slice[slice] = 1;
        else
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
          cut_short(sending);
          sending.last_clock = clock - 1;
        end else begin
          fail($sformatf("col_sf_start while superframe %0d had %0d of %0d words out",
                         sending.index, sending_position, sending.total_words()));
          sending.out_state = OUT_TRUNCATED;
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
        fail($sformatf("superframe %0d leaves although it was not received whole while active", found.index));
      else if (inactive_between(found.start_clock, clock - OUTPUT_LATENCY) > 0)
        fail($sformatf("superframe %0d leaves after the demapper stopped being active", found.index));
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

    function bit sending_short();
      if (!is_sending())
        return 0;
      for (int k = 0; k < SLICES; k++)
        if (sending.short_slice[k])
          return 1;
      return 0;
    endfunction

    // Superframes whose first word is overdue
    function void check_deadlines(int clock);
      foreach (frames[i]) begin
        superframe frame;
        frame = frames[i];
        if (frame.out_state != OUT_WAITING)
          continue;
        if (frame.abandoned) begin
          frame.out_state = OUT_NOT_SENT;
          continue;
        end
        if (frame.next_start < 0 || clock <= frame.next_start + FIRST_WORD_WINDOW)
          continue;
        classify(frame);
        if (frame.send != SEND_NO)
          short_max += frame.short_count();
        if (frame.send == SEND_MUST && frame.words > 0
            && unsure_between(frame.start_clock, frame.next_start + FIRST_WORD_WINDOW) == 0)
          fail($sformatf("superframe %0d (alignment at clock %0d) did not leave within %0d clocks of the next alignment cycle",
                         frame.index, frame.start_clock, FIRST_WORD_WINDOW));
        frame.out_state = OUT_NOT_SENT;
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
