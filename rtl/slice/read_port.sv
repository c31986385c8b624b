// The read port sends words 0 to W-1 of one buffer half to the gearbox
// through a two-word FIFO whose head drives rd_data directly. rd_sf_start
// names the next half to read and latches its written count. At W = 96 the
// next start arrives while the last words of the current superframe are
// still being fetched, so the start waits as pending until the current
// fetch has issued its W words. Words below the written count are read from
// the macros in the read slots, and the rest are sent as zeros without a
// macro access. Only a resync empties the port.
module read_port
  import demap_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       active,

  input  logic                       sf_start,
  input  logic                       half,
  input  logic                       pop,
  input  logic [WORD_COUNT_BITS-1:0] words,

  input  logic                       read_turn,
  output logic                       read_request,
  output logic [RAM_ADDR_BITS-1:0]   read_address,
  input  logic [WORD_BITS-1:0]       ram_data,
  input  logic [WORD_COUNT_BITS-1:0] written_count,

  output logic [WORD_BITS-1:0]       rd_data,
  output logic                       rd_valid,

  output logic                       short_frame,
  output logic                       underflow,
  output logic                       busy_next
);

  logic                       pending;
  logic                       pending_half;
  logic [WORD_COUNT_BITS-1:0] pending_limit;
  logic                       fetch_done;
  logic                       begin_fetch;

  logic                       fetching;
  logic [WORD_COUNT_BITS-1:0] fetch_index;
  logic [WORD_COUNT_BITS-1:0] fetch_limit;
  logic                       fetch_half;
  logic                       fetch_zero;
  logic                       issue;

  logic                       command_valid;
  logic                       command_valid_next;
  logic                       command_zero;
  logic                       output_valid;
  logic                       output_valid_next;
  logic                       output_zero;

  logic                       head_valid;
  logic                       head_valid_next;
  logic [WORD_BITS-1:0]       head_data;
  logic                       tail_valid;
  logic                       tail_valid_next;
  logic [WORD_BITS-1:0]       tail_data;
  logic                       head_taken;
  logic                       head_from_tail;
  logic                       head_from_ram;
  logic                       tail_from_ram;
  logic [WORD_BITS-1:0]       arrival_data;
  logic [2:0]                 entries_left;
  logic [2:0]                 reserved;

  assign head_taken = active & pop & head_valid;
  assign underflow = active & pop & !head_valid;
  assign short_frame = active & sf_start & (written_count < words);

  // fetch order
  // The FIFO is counted after this clock's pop. Counted before it, the
  // gearbox's densest legal pop pattern finds the FIFO empty.
  assign fetch_zero = fetch_index >= fetch_limit;
  assign entries_left = 3'(head_valid) + 3'(tail_valid) - 3'(head_taken);
  assign reserved = entries_left + 3'(command_valid) + 3'(output_valid);
  assign fetch_done = !fetching | (fetch_index >= words);
  assign issue = active & read_turn & fetching & !fetch_done & (reserved < 3'd2);
  assign read_request = issue & !fetch_zero;
  assign read_address = {fetch_half, fetch_index};

  // pending start
  // The gearbox sends at most one start per superframe, so one slot is enough.
  assign begin_fetch = pending & fetch_done;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      pending <= 1'b0;
    end else if (sf_start) begin
      pending <= 1'b1;
    end else if (begin_fetch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sf_start) begin
      pending_half <= half;
      pending_limit <= written_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      fetching <= 1'b0;
      fetch_index <= '0;
      fetch_limit <= '0;
      fetch_half <= 1'b0;
    end else if (begin_fetch) begin
      fetching <= 1'b1;
      fetch_index <= '0;
      fetch_limit <= pending_limit;
      fetch_half <= pending_half;
    end else if (issue) begin
      fetch_index <= fetch_index + 1'b1;
    end
  end

  // reads in flight
  // A read is on the macro pins in the clock after its issue, and its word is
  // on rd_out in the clock after that. Zero words take the same path in step.
  assign command_valid_next = issue;
  assign output_valid_next = command_valid & active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      command_valid <= command_valid_next;
      output_valid <= output_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    command_zero <= fetch_zero;
    output_zero <= command_zero;
  end

  // two-word FIFO, head first
  assign arrival_data = output_zero ? '0 : ram_data;
  assign head_from_tail = head_taken & tail_valid;
  assign head_from_ram = output_valid & (head_taken ? !tail_valid : !head_valid);
  assign tail_from_ram = output_valid & (head_taken ? tail_valid : head_valid);

  always_comb begin
    if (!active) begin
      head_valid_next = 1'b0;
      tail_valid_next = 1'b0;
    end else begin
      head_valid_next = head_from_tail | head_from_ram | (head_valid & !head_taken);
      tail_valid_next = tail_from_ram | (tail_valid & !head_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_from_tail) begin
      head_data <= tail_data;
    end else if (head_from_ram) begin
      head_data <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_data <= '0;
    end else if (tail_from_ram) begin
      tail_data <= arrival_data;
    end
  end

  assign rd_data = head_data;
  assign rd_valid = head_valid;
  assign busy_next = head_valid_next | command_valid_next | output_valid_next | pending;

endmodule
