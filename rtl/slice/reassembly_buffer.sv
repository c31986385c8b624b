// The reassembly buffer keeps two superframes of words in four SRAM macros
// side by side, half h at addresses 128h to 128h+127. The single port
// alternates between a write slot and a read slot, and a word from the packer
// either goes to the macros at once or waits one clock in the holding
// register. A word that finds the holding register still waiting is lost. We
// count the words written to each half, so that the read port can send zeros
// past the end of a short superframe.
module reassembly_buffer
  import demap_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       active,

  input  logic                       word_valid,
  input  logic [WORD_BITS-1:0]       word_data,
  input  logic [WORD_COUNT_BITS-1:0] word_index,
  input  logic                       word_half,
  input  logic                       sf_begin,
  input  logic                       sf_begin_half,

  output logic                       read_turn,
  input  logic                       read_request,
  input  logic [RAM_ADDR_BITS-1:0]   read_address,
  output logic [WORD_BITS-1:0]       ram_data,

  input  logic                       count_half,
  output logic [WORD_COUNT_BITS-1:0] written_count,

  output logic                       word_lost,
  output logic                       busy_next
);

  localparam int RAM_BITS = 64;
  localparam int RAM_COUNT = WORD_BITS / RAM_BITS;

  logic                       read_slot;
  logic                       write_turn;

  logic                       hold_pending;
  logic                       hold_pending_next;
  logic [WORD_BITS-1:0]       hold_data;
  logic [WORD_COUNT_BITS-1:0] hold_index;
  logic                       hold_half;
  logic                       word_taken;

  logic                       write_issue;
  logic [WORD_COUNT_BITS-1:0] write_index;
  logic                       write_half;

  logic                       ram_enable;
  logic                       ram_enable_next;
  logic                       ram_write;
  logic [RAM_ADDR_BITS-1:0]   ram_address;

  logic [WORD_COUNT_BITS-1:0] written [2];

  // slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  assign write_turn = read_slot;
  assign read_turn = !read_slot;

  // holding register
  assign word_lost = active & word_valid & hold_pending;
  assign word_taken = active & word_valid & !hold_pending;

  always_comb begin
    if (!active) begin
      hold_pending_next = 1'b0;
    end else if (write_turn) begin
      hold_pending_next = 1'b0;
    end else begin
      hold_pending_next = hold_pending | word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
    end else begin
      hold_pending <= hold_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      hold_data <= word_data;
      hold_index <= word_index;
      hold_half <= word_half;
    end
  end

  // write or read command
  // A word that arrives on a write turn goes to the macros straight away, and
  // hold_data already carries it on wd_in in the slot that follows.
  assign write_issue = active & write_turn & (hold_pending | word_taken);
  assign write_index = hold_pending ? hold_index : word_index;
  assign write_half = hold_pending ? hold_half : word_half;

  always_comb begin
    if (write_turn) begin
      ram_enable_next = write_issue;
    end else begin
      ram_enable_next = active & read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable <= ram_enable_next;
      ram_write <= write_issue;
      if (write_turn) begin
        ram_address <= {write_half, write_index};
      end else begin
        ram_address <= read_address;
      end
    end
  end

  // written words per half
  for (genvar half = 0; half < 2; half++) begin : g_written
    always_ff @(posedge clk) begin
      if (!rst_n || !active) begin
        written[half] <= '0;
      end else if (write_issue && write_half == half[0]) begin
        written[half] <= write_index + 1'b1;
      end else if (sf_begin && sf_begin_half == half[0]) begin
        written[half] <= '0;
      end
    end
  end

  assign written_count = written[count_half];

  // macros
  for (genvar bank = 0; bank < RAM_COUNT; bank++) begin : g_bank
    buffer_ram u_ram (
      .clk    (clk),
      .ce_in  (ram_enable),
      .we_in  (ram_write),
      .addr_in(ram_address),
      .wd_in  (hold_data[bank*RAM_BITS +: RAM_BITS]),
      .rd_out (ram_data[bank*RAM_BITS +: RAM_BITS])
    );
  end

  assign busy_next = hold_pending_next | ram_enable_next;

endmodule
