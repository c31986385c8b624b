// Four-state reset check of demap_top: from X through both resets into a short run
`timescale 1ns/1ps
module reset_x_top_tb;
  import demap_pkg::*;

  localparam real PERIOD_NS = 0.912;
  localparam int RESET_CLOCKS = 16;
  localparam int SUPERFRAMES = 4;
  localparam int AXI_WAIT_LIMIT = 64;
  localparam int WIDTH_AMP = SLICES * AMP_BITS;
  localparam int WIDTH_SIGN = SLICES * DIMS;

  // clocks, with axi_aclk rising on every other rising edge of clk
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  int clocks = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      axi_aclk = ~axi_aclk;
      clk = 1'b1;
      clocks++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Every input but the clocks, the resets and scan_en starts unknown.
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic sym_valid;
  logic [WIDTH_AMP-1:0] sym_amp;
  logic [WIDTH_SIGN-1:0] sym_sign;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_rready;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;

  logic [LANES*WORD_BITS-1:0] col_data;
  logic [LANES-1:0] col_valid;
  logic col_sf_start;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic alarm_lof;
  logic alarm_parse;
  logic alarm_lost_word;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  demap_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .sym_valid      (sym_valid),
    .sym_amp        (sym_amp),
    .sym_sign       (sym_sign),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_sf_start   (col_sf_start),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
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
    .alarm_lof      (alarm_lof),
    .alarm_parse    (alarm_parse),
    .alarm_lost_word(alarm_lost_word),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // output checks, in the middle of every clk cycle
  int core_edges_in_reset = 0;
  int axi_edges_in_reset = 0;
  bit checking_after = 0;
  int cycles_after = 0;
  int errors = 0;
  int unknown_clocks [string];
  int words_out = 0;
  int superframes_out = 0;

  always @(posedge clk)
    core_edges_in_reset = rst_n === 1'b0 ? core_edges_in_reset + 1 : 0;

  always @(posedge axi_aclk)
    axi_edges_in_reset = axi_aresetn === 1'b0 ? axi_edges_in_reset + 1 : 0;

  // narrower values are widened with zeros, which are known
  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      unknown_clocks[name]++;
      if (errors <= 20)
        $display("RESET ERROR at %0.3f ns, clock %0d: %s is %0h", $realtime, clocks, name, value);
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20)
        $display("RESET ERROR at %0.3f ns, clock %0d: %s is %b in reset", $realtime, clocks, name, value);
    end
  endtask

  task automatic check_outputs();
    // A synchronous reset acts at the first edge, and from X the root gate takes one more.
    if (core_edges_in_reset >= 2) begin
      expect_low("col_valid[0]", col_valid[0]);
      expect_low("col_valid[1]", col_valid[1]);
      expect_low("col_valid[2]", col_valid[2]);
      expect_low("col_sf_start", col_sf_start);
    end
    if (axi_edges_in_reset >= 2) begin
      expect_low("s_axi_awready", s_axi_awready);
      expect_low("s_axi_wready", s_axi_wready);
      expect_low("s_axi_arready", s_axi_arready);
      expect_low("s_axi_bvalid", s_axi_bvalid);
      expect_low("s_axi_rvalid", s_axi_rvalid);
    end
    if (!checking_after)
      return;

    cycles_after++;
    expect_known("col_valid", col_valid);
    expect_known("col_sf_start", col_sf_start);
    for (int lane = 0; lane < LANES; lane++) begin
      if (col_valid[lane] === 1'b0 && col_data[lane*WORD_BITS +: WORD_BITS] !== '0) begin
        errors++;
        if (errors <= 20)
          $display("RESET ERROR at %0.3f ns: lane %0d holds no word and is not low", $realtime, lane);
      end
    end
    expect_known("alarm_lof", alarm_lof);
    expect_known("alarm_parse", alarm_parse);
    expect_known("alarm_lost_word", alarm_lost_word);
    expect_known("s_axi_awready", s_axi_awready);
    expect_known("s_axi_wready", s_axi_wready);
    expect_known("s_axi_arready", s_axi_arready);
    expect_known("s_axi_bvalid", s_axi_bvalid);
    expect_known("s_axi_rvalid", s_axi_rvalid);
    if (s_axi_bvalid === 1'b1)
      expect_known("s_axi_bresp", s_axi_bresp);
    if (s_axi_rvalid === 1'b1) begin
      expect_known("s_axi_rresp", s_axi_rresp);
      expect_known("s_axi_rdata", s_axi_rdata);
    end
    // scan_out shows the last flop of its chain, often a data register with no
    // reset, so it is a test output: the scan flush checks it, not this bench.
    if (!$isunknown(col_valid))
      words_out += $countones(col_valid);
    if (col_sf_start === 1'b1)
      superframes_out++;
  endtask

  // stimulus
  // Inputs change in the middle of a clk cycle, right after the outputs are checked.
  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
  endtask

  task automatic bus_idle();
    sym_valid = 1'b0;
    sym_amp = 'x;
    sym_sign = 'x;
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // the middle of the first clk cycle of the next axi_aclk cycle
  task automatic axi_cycle();
    @(posedge axi_aclk);
    next_cycle();
  endtask

  // the ready or valid that a step of a transfer waits for
  typedef enum {AWREADY, BVALID, ARREADY, RVALID} axi_event_t;

  function automatic logic axi_seen(axi_event_t event_name);
    case (event_name)
      AWREADY: return s_axi_awready & s_axi_wready;
      BVALID: return s_axi_bvalid;
      ARREADY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic axi_wait(axi_event_t event_name);
    int waited = 0;
    while (axi_seen(event_name) !== 1'b1) begin
      axi_cycle();
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        $display("RESET ERROR: no %s within %0d axi_aclk cycles", event_name.name(), AXI_WAIT_LIMIT);
        errors++;
        return;
      end
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_wait(AWREADY);
    axi_cycle();
    axi_idle();
    axi_wait(BVALID);
    axi_cycle();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    axi_wait(ARREADY);
    axi_cycle();
    axi_idle();
    axi_wait(RVALID);
    data = s_axi_rdata;
    axi_cycle();
  endtask

  // One superframe of group streams that parse cleanly: the alignment word, then
  // payload cycles of fill codewords and random signs. A symbol cycle is skipped now
  // and then, with the bus unknown.
  task automatic send_superframe();
    int cycle = 0;
    while (cycle < SF_CYCLES) begin
      if ($urandom_range(15) == 0) begin
        bus_idle();
      end else begin
        sym_valid = 1'b1;
        sym_amp = '0;
        for (int word = 0; word < WIDTH_SIGN / 32; word++)
          sym_sign[word*32 +: 32] = $urandom();
        if (cycle == 0) begin
          sym_amp[AMP_BITS-1:0] = ALIGN_AMP;
          sym_sign = '0;
          sym_sign[DIMS-1:0] = ALIGN_SIGN;
        end
        cycle++;
      end
      next_cycle();
    end
  endtask

  initial begin
    logic [31:0] value;

    // both resets from the start, every other input unknown
    repeat (RESET_CLOCKS) next_cycle();
    bus_idle();
    axi_idle();
    scan_in = '0;
    @(posedge axi_aclk);
    @(negedge clk);
    check_outputs();
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    checking_after = 1;
    $display("RESET NOTE both resets rose at %0.3f ns", $realtime);

    // idle, then the registers and traffic
    repeat (32) next_cycle();
    axi_read(12'h000, value);
    axi_read(12'h014, value);
    axi_write(12'h004, 32'h1);
    for (int frame = 0; frame < SUPERFRAMES; frame++)
      send_superframe();
    bus_idle();
    repeat (200) next_cycle();
    axi_read(12'h014, value);
    $display("RESET NOTE STATUS after the run: %h", value);
    for (logic [11:0] address = 12'h01c; address <= 12'h028; address += 4)
      axi_read(address, value);
    repeat (16) next_cycle();

    $display("RESET NOTE %0d clocks after reset, %0d words and %0d superframe starts out", cycles_after,
             words_out, superframes_out);
    foreach (unknown_clocks[name])
      $display("RESET NOTE %s unknown in %0d clocks after reset", name, unknown_clocks[name]);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    $display("RESET FAIL: watchdog");
    $error("reset check did not finish");
    $finish;
  end

endmodule
