// Symbol window of one slice.
// A payload cycle is held until the next one of its superframe arrives, and is
// decoded in that clock with the first LONGEST-1 amplitudes of its successor as
// lookahead. Payload cycle 255 has no successor, so it is decoded in the clock
// after it enters, which is the slot that the next alignment cycle leaves free.
module symbol_window
  import demap_pkg::DIMS, demap_pkg::AMP_BITS, demap_pkg::LONGEST, demap_pkg::LAST_PAYLOAD_CYCLE;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic in_valid,
  input  logic in_sf_start,
  input  logic in_half,
  input  logic [AMP_BITS-1:0] in_amp,
  input  logic [DIMS-1:0] in_sign,
  output logic decode_valid,
  output logic decode_last,
  output logic frame_start,
  output logic frame_half,
  output logic [2*(DIMS+LONGEST-1)-1:0] window_amp,
  output logic [DIMS-1:0] window_sign,
  output logic busy
);

  localparam int LOOKAHEAD_BITS = 2 * (LONGEST - 1);

  logic in_frame;
  logic [7:0] cycle_count;
  logic held_valid;
  logic held_last;
  logic [AMP_BITS-1:0] held_amp;
  logic [DIMS-1:0] held_sign;
  logic take;

  // slot of this clock
  assign frame_start = in_active & in_sf_start;
  assign frame_half = in_half;
  assign take = in_active & in_frame & in_valid & ~in_sf_start;
  assign decode_valid = in_active & held_valid & (take | held_last);
  assign decode_last = held_last;
  assign window_amp = {in_amp[LOOKAHEAD_BITS-1:0], held_amp};
  assign window_sign = held_sign;

  // held cycle
  always_ff @(posedge clk) begin
    if (take) begin
      held_amp <= in_amp;
      held_sign <= in_sign;
    end
  end

  // superframe count
  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      in_frame <= 1'b0;
      cycle_count <= '0;
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      cycle_count <= '0;
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else if (take) begin
      in_frame <= cycle_count != 8'(LAST_PAYLOAD_CYCLE - 1);
      cycle_count <= cycle_count + 8'd1;
      held_valid <= 1'b1;
      held_last <= cycle_count == 8'(LAST_PAYLOAD_CYCLE - 1);
    end else if (decode_valid) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end
  end

  assign busy = in_frame | held_valid;

endmodule
