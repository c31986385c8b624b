// We count the slice events and keep the sticky status bits on the ungated
// core clock, because a one-clock event pulse can fall between two axi_aclk
// edges. The slice pulses land in registers, are summed per clock and are
// added to 16-bit saturating counters. Loss of frame and the superframe count
// are taken from changes of the aligner's lock flag and superframe toggle, so
// no pulse from the gated datapath has to be caught here.
module status_counters
  import demap_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic [1:0]         held_reset_n,
  input  logic               axi_reset,
  input  logic [SLICES-1:0]  parse_error,
  input  logic [SLICES-1:0]  lost_word,
  input  logic [SLICES-1:0]  short_frame,
  input  logic               aligner_locked,
  input  logic               aligner_superframe,
  input  logic [3:0]         counter_clear,
  input  logic [4:1]         status_clear,
  output logic               locked,
  output logic [4:1]         sticky,
  output logic [15:0]        parse_errors,
  output logic [15:0]        lost_words,
  output logic [15:0]        short_frames,
  output logic [15:0]        superframes
);

  localparam int SUM_BITS = $clog2(SLICES + 1);

  function automatic logic [SUM_BITS-1:0] event_sum(input logic [SLICES-1:0] events);
    logic [SUM_BITS-1:0] sum;
    sum = '0;
    for (int k = 0; k < SLICES; k++) begin
      sum = sum + SUM_BITS'(events[k]);
    end
    return sum;
  endfunction

  // The increment is at most 8, so it carries at most once out of the low
  // four bits. The upper bits are incremented alongside and only selected,
  // which keeps the long carry off the increment's path.
  function automatic logic [15:0] saturating_add(input logic [15:0] count,
                                                 input logic [SUM_BITS-1:0] increment);
    logic [4:0] low;
    logic [11:0] high_plus_one;
    low = {1'b0, count[3:0]} + 5'(increment);
    high_plus_one = count[15:4] + 12'd1;
    if (low[4] && count[15:4] == '1) begin
      return 16'hFFFF;
    end
    return {low[4] ? high_plus_one : count[15:4], low[3:0]};
  endfunction

  // The clear runs from the input register of the core reset to one clock
  // past its copies, which reset the slices and the aligner, so the last
  // pulses from before their reset are dropped too.
  logic clear_all;

  assign clear_all = !core_reset_n || !held_reset_n[0] || !held_reset_n[1] || axi_reset;

  // slice event landing and sums
  logic [SLICES-1:0] parse_landed;
  logic [SLICES-1:0] lost_landed;
  logic [SLICES-1:0] short_landed;
  logic [SUM_BITS-1:0] parse_sum;
  logic [SUM_BITS-1:0] lost_sum;
  logic [SUM_BITS-1:0] short_sum;

  always_ff @(posedge clk) begin
    if (clear_all) begin
      parse_landed <= '0;
      lost_landed <= '0;
      short_landed <= '0;
      parse_sum <= '0;
      lost_sum <= '0;
      short_sum <= '0;
    end else begin
      parse_landed <= parse_error;
      lost_landed <= lost_word;
      short_landed <= short_frame;
      parse_sum <= event_sum(parse_landed);
      lost_sum <= event_sum(lost_landed);
      short_sum <= event_sum(short_landed);
    end
  end

  // Aligner events. These copies reset in the same clocks as the aligner,
  // whose reset copy has the same delay, so a reset makes no event.
  logic superframe_seen;
  logic lof_event;
  logic superframe_event;

  always_ff @(posedge clk) begin
    if (!held_reset_n[0]) begin
      locked <= 1'b0;
      superframe_seen <= 1'b0;
    end else begin
      locked <= aligner_locked;
      superframe_seen <= aligner_superframe;
    end
  end

  assign lof_event = locked & ~aligner_locked;
  assign superframe_event = superframe_seen ^ aligner_superframe;

  // Sticky bits. An event in the clock of a clear wins, so an event in the
  // same axi_aclk cycle as the clearing write leaves its bit set.
  logic [4:1] sticky_event;

  assign sticky_event = {|short_landed, |lost_landed, |parse_landed, lof_event};

  always_ff @(posedge clk) begin
    if (clear_all) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_event | (sticky & ~status_clear);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (clear_all || counter_clear[0]) begin
      parse_errors <= '0;
    end else begin
      parse_errors <= saturating_add(parse_errors, parse_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_all || counter_clear[1]) begin
      lost_words <= '0;
    end else begin
      lost_words <= saturating_add(lost_words, lost_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_all || counter_clear[2]) begin
      short_frames <= '0;
    end else begin
      short_frames <= saturating_add(short_frames, short_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_all || counter_clear[3]) begin
      superframes <= '0;
    end else begin
      superframes <= saturating_add(superframes, SUM_BITS'(superframe_event));
    end
  end

endmodule
