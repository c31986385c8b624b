// Registered status pulses of the slice
module slice_status (
  input  logic clk,
  input  logic rst_n,

  input  logic parse_error,
  input  logic word_lost,
  input  logic underflow,
  input  logic short_frame,

  output logic sts_parse_error,
  output logic sts_lost_word,
  output logic sts_short_frame,
  output logic busy_next
);

  logic lost_owed;
  logic lost_now;
  logic lost_owed_next;

  // lost words
  // A lost write and an underflow in the same clock give two pulses, the
  // second one clock later, so that the top counts both.
  assign lost_now = word_lost | underflow | lost_owed;
  assign lost_owed_next = (word_lost & underflow) | (lost_owed & (word_lost | underflow));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_parse_error <= 1'b0;
      sts_lost_word <= 1'b0;
      sts_short_frame <= 1'b0;
      lost_owed <= 1'b0;
    end else begin
      sts_parse_error <= parse_error;
      sts_lost_word <= lost_now;
      sts_short_frame <= short_frame;
      lost_owed <= lost_owed_next;
    end
  end

  assign busy_next = parse_error | lost_now | short_frame | lost_owed_next;

endmodule
