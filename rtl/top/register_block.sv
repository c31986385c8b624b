// The registers sit on axi_aclk behind the AXI4-Lite slave. The core reads
// them through copies on the ungated core clock, and the read multiplexer
// takes the core's status and counters directly. Writes that clear or
// restart something raise a request flag for one axi_aclk cycle.
module register_block
  import demap_pkg::*;
(
  input  logic                            axi_aclk,
  input  logic                            axi_aresetn,
  input  logic [11:0]                     s_axi_awaddr,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [31:0]                     s_axi_wdata,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  output logic [1:0]                      s_axi_bresp,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  input  logic [11:0]                     s_axi_araddr,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  output logic [31:0]                     s_axi_rdata,
  output logic [1:0]                      s_axi_rresp,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,
  input  logic                            clk,
  output logic                            cfg_enable,
  output logic [1:0]                      cfg_codebook,
  output logic [WORD_COUNT_BITS-1:0]      cfg_words,
  output logic [4*DIMS-1:0]               cfg_parity,
  output logic [SLICES-1:0]               cfg_restart,
  input  logic                            status_locked,
  input  logic [4:1]                      status_sticky,
  input  logic [15:0]                     parse_errors,
  input  logic [15:0]                     lost_words,
  input  logic [15:0]                     short_frames,
  input  logic [15:0]                     superframes,
  output logic                            axi_reset,
  output logic [3:0]                      counter_clear,
  output logic [4:1]                      status_clear,
  output logic [2:0]                      alarm_mask
);

  localparam int PARITY_WORDS = 4 * DIMS / 32;
  localparam logic [31:0] ID_VALUE = 32'h50534D01;
  localparam logic [31:0] PARITY_RESET = 32'hAAAAAAAA;

  // register indices (byte address / 4)
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] CODEBOOK = 10'h002;
  localparam logic [9:0] WORDS = 10'h003;
  localparam logic [9:0] RESTART = 10'h004;
  localparam logic [9:0] STATUS = 10'h005;
  localparam logic [9:0] ALARM_MASK = 10'h006;
  localparam logic [9:0] PARSE_ERRORS = 10'h007;
  localparam logic [9:0] LOST_WORDS = 10'h008;
  localparam logic [9:0] SHORT_FRAMES = 10'h009;
  localparam logic [9:0] SUPERFRAMES = 10'h00A;
  localparam logic [9:0] PARITY_FIRST = 10'h010;

  logic [9:0] register_index;
  logic [31:0] write_data;
  logic write_strobe;
  logic write_error;
  logic [31:0] read_data;
  logic read_error;

  axi_lite_slave u_slave (
    .clk            (axi_aclk),
    .resetn         (axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .register_index (register_index),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  // address decode
  logic parity_hit;
  logic [2:0] parity_select;
  logic mapped;
  logic static_register;

  assign parity_hit = register_index[9:3] == PARITY_FIRST[9:3];
  assign parity_select = register_index[2:0];
  assign mapped = register_index <= SUPERFRAMES || parity_hit;
  assign static_register = register_index == CODEBOOK || register_index == WORDS || parity_hit;

  // ID is read only, and CODEBOOK, WORDS and PARITY are fixed while ENABLE
  // is set
  logic ctrl_enable;

  assign write_error = !mapped
                    || register_index == ID
                    || (static_register && ctrl_enable)
                    || (register_index == WORDS && write_data > 32'(MAX_WORDS));

  // registers
  logic [1:0] codebook;
  logic [WORD_COUNT_BITS-1:0] words;
  logic [31:0] parity [PARITY_WORDS];
  logic [SLICES-1:0] restart_request;
  logic write_done;

  assign write_done = write_strobe && !write_error;

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      ctrl_enable <= 1'b0;
      codebook <= '0;
      words <= WORD_COUNT_BITS'(MAX_WORDS);
      alarm_mask <= 3'b111;
      for (int p = 0; p < PARITY_WORDS; p++) begin
        parity[p] <= PARITY_RESET;
      end
    end else if (write_done) begin
      if (register_index == CTRL) begin
        ctrl_enable <= write_data[0];
      end
      if (register_index == CODEBOOK) begin
        codebook <= write_data[1:0];
      end
      if (register_index == WORDS) begin
        words <= write_data[WORD_COUNT_BITS-1:0];
      end
      if (register_index == ALARM_MASK) begin
        alarm_mask <= write_data[2:0];
      end
      if (parity_hit) begin
        parity[parity_select] <= write_data;
      end
    end
  end

  // one-cycle requests for the core
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      restart_request <= '0;
      counter_clear <= '0;
      status_clear <= '0;
    end else begin
      restart_request <= '0;
      counter_clear <= '0;
      status_clear <= '0;
      if (write_done && register_index == RESTART) begin
        restart_request <= write_data[SLICES-1:0];
      end
      if (write_done && register_index == STATUS) begin
        status_clear <= write_data[4:1];
      end
      if (write_done && register_index == PARSE_ERRORS) begin
        counter_clear[0] <= 1'b1;
      end
      if (write_done && register_index == LOST_WORDS) begin
        counter_clear[1] <= 1'b1;
      end
      if (write_done && register_index == SHORT_FRAMES) begin
        counter_clear[2] <= 1'b1;
      end
      if (write_done && register_index == SUPERFRAMES) begin
        counter_clear[3] <= 1'b1;
      end
    end
  end

  // held for the core's counters and sticky bits
  always_ff @(posedge axi_aclk) begin
    axi_reset <= !axi_aresetn;
  end

  // The low byte of ID comes from tie cells, so that a revision can be
  // changed in metal.
  logic [7:0] revision;

  revision_ties #(
    .VALUE(ID_VALUE[7:0])
  ) u_revision (
    .revision(revision)
  );

  // Read multiplexer. Status and counters come from the core clock, which
  // is synchronous to axi_aclk, so they are read directly.
  always_comb begin
    read_data = '0;
    case (register_index)
      ID: read_data = {ID_VALUE[31:8], revision};
      CTRL: read_data = 32'(ctrl_enable);
      CODEBOOK: read_data = 32'(codebook);
      WORDS: read_data = 32'(words);
      STATUS: read_data = 32'({status_sticky, status_locked});
      ALARM_MASK: read_data = 32'(alarm_mask);
      PARSE_ERRORS: read_data = 32'(parse_errors);
      LOST_WORDS: read_data = 32'(lost_words);
      SHORT_FRAMES: read_data = 32'(short_frames);
      SUPERFRAMES: read_data = 32'(superframes);
      default: read_data = '0;
    endcase
    if (parity_hit) begin
      read_data = parity[parity_select];
    end
  end

  assign read_error = !mapped;

  // Core-domain copies. axi_aclk is clk divided by two and rises with it, so
  // these are single-cycle synchronous paths and need no synchronizer.
  //
  // The copies of CODEBOOK, WORDS and PARITY move only while the datapath is
  // stopped. A cleared ENABLE passes the aligner's output register and the
  // distribution register before it reaches the slices' port registers, two
  // clocks behind the static copies, so the copies wait until cfg_enable has
  // been low for two clocks (enable_trail). This matters when an AXI reset
  // clears ENABLE and the static registers at one edge; writes cannot do it,
  // since the static registers refuse writes while ENABLE is set. A static
  // write is accepted at least one axi_aclk cycle after the write that clears
  // ENABLE and at least one before the write that sets it, so the copies
  // always take its value before cfg_enable rises.
  logic [SLICES-1:0] restart_seen;
  logic [1:0] enable_trail;

  always_ff @(posedge clk) begin
    cfg_enable <= ctrl_enable;
    enable_trail <= {enable_trail[0], cfg_enable};
    if (!cfg_enable && enable_trail == 2'b00) begin
      cfg_codebook <= codebook;
      cfg_words <= words;
      for (int p = 0; p < PARITY_WORDS; p++) begin
        cfg_parity[p*32 +: 32] <= parity[p];
      end
    end
    restart_seen <= restart_request;
    cfg_restart <= restart_request & ~restart_seen;
  end

endmodule
