// The gearbox reads superframe n from all slices once superframe n+1 has
// started while the slices were active. After a fixed wait it sends
// rd_sf_start and then pops three words per clock, word j of slices 0 to 7
// before word j+1, and an 8:1 multiplexer per lane moves each landed word to
// the column outputs. Everything stops in the clock in which the slices see
// sym_active low.
module gearbox
  import demap_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            output_clear,
  input  logic [WORD_COUNT_BITS-1:0]      cfg_words,
  input  logic                            in_active,
  input  logic                            in_sf_start,
  input  logic                            in_half,
  output logic [SLICES-1:0]               pop_request,
  output logic                            read_start_request,
  output logic                            read_half,
  input  logic [SLICES*WORD_BITS-1:0]     rd_data,
  input  logic [SLICES-1:0]               rd_valid,
  output logic [LANES*WORD_BITS-1:0]      col_data,
  output logic [LANES-1:0]                col_valid,
  output logic                            col_sf_start,
  output logic                            busy
);

  localparam int ENTRY_BITS = WORD_COUNT_BITS + 3;
  localparam int WAIT_BITS = $clog2(READ_START_DELAY + FIRST_POP_DELAY);

  // Wait counts, with clock 0 the one in which the slices see sym_sf_start.
  // rd_sf_start passes the request register and the column register, and the
  // pops pass the generator, the mask register and the column register.
  localparam int START_COUNT = READ_START_DELAY - 2;
  localparam int POP_COUNT = READ_START_DELAY + FIRST_POP_DELAY - 3;

  // copies of the aligner strobes, in step with the slice ports
  logic active;
  logic active_delayed;
  logic sf_start;
  logic half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      active_delayed <= 1'b0;
      sf_start <= 1'b0;
      half <= 1'b0;
    end else begin
      active <= in_active;
      active_delayed <= active;
      sf_start <= in_sf_start;
      half <= in_half;
    end
  end

  // The root gate stays open for the clock after active falls, in which the
  // gearbox clears its schedule and the column outputs.
  assign busy = active | active_delayed;

  // arming and wait
  logic armed;
  logic previous_half;
  logic pending_half;
  logic waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic read_start;
  logic start_due;
  logic generator_load;

  assign start_due = waiting && wait_count == WAIT_BITS'(START_COUNT) && cfg_words != '0;
  assign generator_load = waiting && wait_count == WAIT_BITS'(POP_COUNT);

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      armed <= 1'b0;
      waiting <= 1'b0;
      wait_count <= '0;
      read_start <= 1'b0;
    end else begin
      read_start <= start_due;

      if (sf_start) begin
        armed <= 1'b1;
        waiting <= armed;
        wait_count <= WAIT_BITS'(1);
      end else if (generator_load) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sf_start) begin
      previous_half <= half;
      pending_half <= previous_half;
    end
    if (start_due) begin
      read_half <= pending_half;
    end
  end

  // entry generator, three entries per clock
  logic [ENTRY_BITS-1:0] remaining;
  logic [2:0] phase;
  logic first;
  logic [LANES-1:0] lane_valid;
  logic [SLICES-1:0] pop_next;

  always_comb begin
    pop_next = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = remaining > ENTRY_BITS'(i);
      if (lane_valid[i]) begin
        pop_next[3'(phase + 3'(i))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      remaining <= '0;
      phase <= '0;
      first <= 1'b0;
    end else if (generator_load) begin
      remaining <= {cfg_words, 3'b000};
      phase <= '0;
      first <= 1'b1;
    end else if (remaining > ENTRY_BITS'(LANES)) begin
      remaining <= remaining - ENTRY_BITS'(LANES);
      phase <= phase + 3'(LANES);
      first <= 1'b0;
    end else begin
      remaining <= '0;
      first <= 1'b0;
    end
  end

  // pop mask and lane descriptors, delayed to the landing registers
  logic [SLICES-1:0] pop_mask;
  logic [LANES-1:0] mask_lane_valid;
  logic [2:0] mask_phase;
  logic mask_first;
  logic [LANES-1:0] pop_lane_valid;
  logic [2:0] pop_phase;
  logic pop_first;
  logic [SLICES-1:0] lane_select [LANES];
  logic [LANES-1:0] landing_lane_valid;
  logic landing_first;

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      pop_mask <= '0;
      mask_lane_valid <= '0;
      mask_first <= 1'b0;
      pop_lane_valid <= '0;
      pop_first <= 1'b0;
      landing_lane_valid <= '0;
      landing_first <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        lane_select[i] <= '0;
      end
    end else begin
      pop_mask <= pop_next;
      mask_lane_valid <= lane_valid;
      mask_first <= first & lane_valid[0];
      pop_lane_valid <= mask_lane_valid;
      pop_first <= mask_first;
      landing_lane_valid <= pop_lane_valid;
      landing_first <= pop_first;
      for (int i = 0; i < LANES; i++) begin
        lane_select[i] <= pop_lane_valid[i] ? SLICES'(1) << 3'(pop_phase + 3'(i)) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_phase <= phase;
    pop_phase <= mask_phase;
  end

  // The column registers drop these while the aligner's active is low, and
  // active stays low for many clocks once it falls, so no stale pop escapes.
  assign pop_request = pop_mask;
  assign read_start_request = read_start;

  // Landing registers load every clock. The lane multiplexers take a word in
  // the clock after its pop, and a slice is popped again two clocks later at
  // the earliest.
  logic [WORD_BITS-1:0] landing [SLICES];
  logic [SLICES-1:0] landing_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      landing[k] <= rd_data[k*WORD_BITS +: WORD_BITS];
    end
    landing_valid <= rd_valid;
  end

  // Lane multiplexers. A pop that found the slice's read buffer empty sends
  // a zero word, so the column keeps its place in the sequence.
  logic [WORD_BITS-1:0] lane_word [LANES];
  logic [WORD_BITS-1:0] lane_data [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_word[i] = '0;
      for (int k = 0; k < SLICES; k++) begin
        if (lane_select[i][k] && landing_valid[k]) begin
          lane_word[i] = lane_word[i] | landing[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_data[i] <= lane_word[i];
    end
  end

  // Output registers. col_valid and col_sf_start must be low from the very
  // clock in which the rst_n pin is first low, before any retimed copy can
  // act, so output_clear comes from the pin and its input register through
  // one gate. It reaches only these registers and the lane enables, copies
  // of col_valid that mask each lane behind its data registers. That keeps
  // the 768 data registers off the pin's path, and eight copies per lane
  // keep the mask's fan-out short within the output budget.
  localparam int MASK_COPIES = 8;
  localparam int MASK_BITS = WORD_BITS / MASK_COPIES;

  logic [MASK_COPIES-1:0] lane_enable [LANES];

  always_ff @(posedge clk) begin
    if (!reset_n || output_clear) begin
      col_valid <= '0;
      col_sf_start <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        lane_enable[i] <= '0;
      end
    end else begin
      col_valid <= landing_lane_valid & {LANES{active}};
      col_sf_start <= landing_first & active;
      for (int i = 0; i < LANES; i++) begin
        lane_enable[i] <= {MASK_COPIES{landing_lane_valid[i] & active}};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int c = 0; c < MASK_COPIES; c++) begin
        col_data[i*WORD_BITS + c*MASK_BITS +: MASK_BITS] = lane_data[i][c*MASK_BITS +: MASK_BITS]
                                                          & {MASK_BITS{lane_enable[i][c]}};
      end
    end
  end

endmodule
