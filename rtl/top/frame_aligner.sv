// The aligner compares group 0 of every symbol cycle with the alignment word
// over three stages (chunk counts, match, decision) and runs Hunt, Confirm and
// Lock on the result. The symbol data does not wait for the decision. An
// entry stage tags each cycle as it enters, from a position counter that runs
// ahead of the decision, and its strobes leave with the input registers. In
// Confirm with two matches we send the third alignment cycle as a start with
// active raised, and drop active again if the decision finds no match there.
module frame_aligner
  import demap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  cfg_enable,
  input  logic                  sym_valid,
  input  logic                  in_valid,
  input  logic [AMP_BITS-1:0]   in_amp,
  input  logic [DIMS-1:0]       in_sign,
  output logic                  out_active,
  output logic                  out_valid,
  output logic                  out_sf_start,
  output logic                  out_half,
  output logic                  compare_busy,
  output logic                  locked,
  output logic                  confirming,
  output logic                  superframe_toggle
);

  localparam int ALIGN_BITS = DIMS + AMP_BITS;
  localparam int CHUNKS = 8;
  localparam int CHUNK_BITS = ALIGN_BITS / CHUNKS;
  localparam logic [ALIGN_BITS-1:0] ALIGN_WORD = {ALIGN_SIGN, ALIGN_AMP};
  localparam int IDLE_BITS = $clog2(CARRIER_TIMEOUT);
  localparam int MISS_BITS = $clog2(LOCK_MISSES);
  localparam int POSITION_BITS = $clog2(SF_CYCLES);

  // Errors of one chunk, saturated at one more than the match limit
  function automatic logic [2:0] chunk_errors(input logic [CHUNK_BITS-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int b = 0; b < CHUNK_BITS; b++) begin
      count = count + 5'(bits[b]);
    end
    if (count > 5'(ALIGN_ERRORS + 1)) begin
      count = 5'(ALIGN_ERRORS + 1);
    end
    return count[2:0];
  endfunction

  logic rebase;
  logic entry_slot;
  logic front_slot;

  // chunk stage
  logic [ALIGN_BITS-1:0] difference;
  logic [2:0] chunk_count [CHUNKS];
  logic chunk_valid;
  logic chunk_slot;

  assign difference = {in_sign, in_amp} ^ ALIGN_WORD;

  // The valid bits of the input and chunk stages have no reset. reset_n is
  // the rst_n pin two clocks late, so it lines up with a cycle on its way
  // into the match stage, and there it drops every cycle that entered while
  // the pin was low and takes the first one after it rose.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_count[c] <= chunk_errors(difference[c*CHUNK_BITS +: CHUNK_BITS]);
    end
    chunk_valid <= in_valid;
    chunk_slot <= front_slot & ~rebase;
  end

  // match stage
  logic [5:0] error_total;
  logic match;
  logic match_valid;
  logic match_slot;

  always_comb begin
    error_total = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      error_total = error_total + 6'(chunk_count[c]);
    end
  end

  always_ff @(posedge clk) begin
    match <= error_total <= 6'(ALIGN_ERRORS);
    match_slot <= chunk_slot & ~rebase;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= chunk_valid;
    end
  end

  assign compare_busy = chunk_valid | match_valid;

  // decision
  logic second_match;
  logic [MISS_BITS-1:0] misses;
  logic [IDLE_BITS-1:0] idle_count;
  logic locked_next;
  logic confirming_next;
  logic second_match_next;
  logic [MISS_BITS-1:0] misses_next;
  logic [IDLE_BITS-1:0] idle_count_next;
  logic superframe_counted;

  assign rebase = match_valid & match & ~locked & ~confirming;

  always_comb begin
    locked_next = locked;
    confirming_next = confirming;
    second_match_next = second_match;
    misses_next = misses;
    idle_count_next = '0;
    superframe_counted = 1'b0;

    if (match_valid) begin
      if (locked) begin
        if (match_slot && match) begin
          misses_next = '0;
          superframe_counted = 1'b1;
        end else if (match_slot) begin
          misses_next = misses + 1'b1;
          locked_next = misses != MISS_BITS'(LOCK_MISSES - 1);
          superframe_counted = locked_next;
        end
      end else if (confirming) begin
        if (match_slot && match && second_match) begin
          locked_next = 1'b1;
          confirming_next = 1'b0;
          misses_next = '0;
          superframe_counted = 1'b1;
        end else if (match_slot && match) begin
          second_match_next = 1'b1;
        end else if (match_slot) begin
          confirming_next = 1'b0;
        end
      end else if (match) begin
        confirming_next = 1'b1;
        second_match_next = 1'b0;
      end
    end else if (locked || confirming) begin
      // carrier timeout
      idle_count_next = idle_count + 1'b1;
      if (idle_count == IDLE_BITS'(CARRIER_TIMEOUT - 1)) begin
        locked_next = 1'b0;
        confirming_next = 1'b0;
        idle_count_next = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      confirming <= 1'b0;
      second_match <= 1'b0;
      misses <= '0;
      idle_count <= '0;
      superframe_toggle <= 1'b0;
    end else begin
      locked <= locked_next;
      confirming <= confirming_next;
      second_match <= second_match_next;
      misses <= misses_next;
      idle_count <= idle_count_next;
      superframe_toggle <= superframe_toggle ^ superframe_counted;
    end
  end

  // Entry position. The count is the superframe position of the cycle in
  // the input register, or of the next one if it holds none. It runs on the
  // register's valid, so the pin's sym_valid, which comes late behind the
  // input registers' load enables, only gates the tags at the end. On a
  // match in Hunt, the cycles already in the input and chunk stages are
  // positions 1 and up of the new superframe, and their slot tags are
  // cleared on their way down.
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] input_position;
  logic speculative;
  logic speculative_next;
  logic guess;
  logic active_next;

  assign input_position = rebase ? POSITION_BITS'(1) + POSITION_BITS'(chunk_valid) : position;
  assign entry_slot = ~rebase & (in_valid ? position == '1 : position == '0);

  // A start in Confirm is a guess until its own match comes back. Any
  // decision on that slot leaves Confirm, which ends the guess. After a miss,
  // active falls at the slices' port registers three clocks after the start.
  // A parse error in payload cycle 1 needs active there one clock longer to
  // be counted, so the drop must not come any later, or errors of a
  // superframe that never leaves would be counted.
  assign guess = sym_valid & entry_slot & confirming_next & second_match_next;
  assign speculative_next = guess | (speculative & confirming_next);
  assign active_next = cfg_enable & (locked_next | speculative_next);

  always_ff @(posedge clk) begin
    front_slot <= sym_valid & entry_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      speculative <= 1'b0;
      out_active <= 1'b0;
      out_valid <= 1'b0;
      out_sf_start <= 1'b0;
      out_half <= 1'b0;
    end else begin
      position <= input_position + POSITION_BITS'(in_valid);
      speculative <= speculative_next;
      out_active <= active_next;
      out_valid <= active_next & sym_valid & ~entry_slot;
      out_sf_start <= active_next & sym_valid & entry_slot;
      out_half <= out_half ^ (active_next & sym_valid & entry_slot);
    end
  end

endmodule
