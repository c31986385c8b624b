// AXI4-Lite master and protocol checks of the demapper register port
`timescale 1ns/1ps
module axi_lite_master (
  input  logic        clk,
  input  logic        axi_aclk,
  output logic        axi_aresetn,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import tb_pkg::*;

  localparam int TIMEOUT = 64;

  int response_delay_max = 2;
  int transfers = 0;
  int edge_count = 0;
  int reset_release_edge = -1;
  int write_taken_edge = -1;

  initial begin
    axi_aresetn = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Inputs change on the falling clk edge before a rising axi_aclk edge.
  task automatic drive_point();
    do
      @(negedge clk);
    while (axi_aclk !== 1'b0);
  endtask

  task automatic finish_at_clock();
    @(posedge clk);
  endtask

  task automatic set_reset(input logic level);
    drive_point();
    axi_aresetn = level;
    finish_at_clock();
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge axi_aclk);
  endtask

  // Both start at a drive point, right after the request was taken.
  task automatic take_response_b(output logic [1:0] resp);
    int delay;
    int waited;
    delay = $urandom_range(0, response_delay_max);
    waited = 0;
    bready = (delay == 0);
    forever begin
      @(posedge axi_aclk);
      waited++;
      if (bvalid === 1'b1 && bready === 1'b1) begin
        resp = bresp;
        break;
      end
      if (waited > TIMEOUT) begin
        fail("AXI write response never came");
        resp = 2'bxx;
        break;
      end
      drive_point();
      bready = (waited >= delay);
    end
    drive_point();
    bready = 1'b0;
  endtask

  task automatic take_response_r(output logic [31:0] data, output logic [1:0] resp);
    int delay;
    int waited;
    delay = $urandom_range(0, response_delay_max);
    waited = 0;
    rready = (delay == 0);
    forever begin
      @(posedge axi_aclk);
      waited++;
      if (rvalid === 1'b1 && rready === 1'b1) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (waited > TIMEOUT) begin
        fail("AXI read data never came");
        data = 'x;
        resp = 2'bxx;
        break;
      end
      drive_point();
      rready = (waited >= delay);
    end
    drive_point();
    rready = 1'b0;
  endtask

  // Offers the address and data, then waits for the handshake.
  task automatic write_offer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    drive_point();
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (awready === 1'b1 && wready === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write to %h never accepted", address));
        break;
      end
    end
    drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = $urandom;
    wdata = $urandom;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    write_offer(address, data, 4'hF);
    take_response_b(resp);
    transfers++;
    finish_at_clock();
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] resp);
    write_offer(address, data, strobe);
    take_response_b(resp);
    transfers++;
    finish_at_clock();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    drive_point();
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (arready === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read of %h never accepted", address));
        break;
      end
    end
    drive_point();
    arvalid = 1'b0;
    araddr = $urandom;
    take_response_r(data, resp);
    transfers++;
    finish_at_clock();
  endtask

  // Write and read offered in the same cycle: the write goes first and the
  // read may only be taken once the write response has been accepted.
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [1:0] write_resp,
                                output logic [31:0] read_data, output logic [1:0] read_resp);
    bit write_taken;
    bit response_taken;
    bit read_taken;
    int waited;
    drive_point();
    awaddr = write_address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = read_address;
    arvalid = 1'b1;
    write_taken = 0;
    response_taken = 0;
    read_taken = 0;
    waited = 0;
    while (!read_taken) begin
      @(posedge axi_aclk);
      waited++;
      if (arready === 1'b1 && arvalid === 1'b1) begin
        if (!response_taken)
          fail("AXI read taken before the write response of the same cycle was accepted");
        read_taken = 1;
      end
      if (bvalid === 1'b1 && bready === 1'b1) begin
        write_resp = bresp;
        response_taken = 1;
      end
      if (awready === 1'b1 && wready === 1'b1 && awvalid === 1'b1)
        write_taken = 1;
      if (waited > TIMEOUT) begin
        fail("AXI write and read offered together did not finish");
        break;
      end
      drive_point();
      if (write_taken) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      bready = write_taken && !response_taken;
      if (read_taken)
        arvalid = 1'b0;
    end
    bready = 1'b0;
    take_response_r(read_data, read_resp);
    transfers += 2;
    finish_at_clock();
  endtask

  // Protocol rules, checked at every rising axi_aclk edge
  logic reset_seen;
  logic pending_b;
  logic pending_r;
  logic last_bvalid;
  logic last_bready;
  logic last_rvalid;
  logic last_rready;
  logic write_just_taken;
  logic read_just_taken;

  initial begin
    reset_seen = 1'b0;
    pending_b = 1'b0;
    pending_r = 1'b0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    write_just_taken = 1'b0;
    read_just_taken = 1'b0;
    forever begin
      @(posedge axi_aclk);
      edge_count++;
      if (axi_aresetn === 1'b1 && reset_seen)
        reset_release_edge = edge_count;
      if (axi_aresetn === 1'b1 && awready === 1'b1 && awvalid === 1'b1 && wvalid === 1'b1)
        write_taken_edge = edge_count;
      if (axi_aresetn !== 1'b1) begin
        if (reset_seen && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0
                           || bvalid !== 1'b0 || rvalid !== 1'b0))
          fail("AXI port not idle during axi_aresetn");
        reset_seen = 1'b1;
        pending_b = 1'b0;
        pending_r = 1'b0;
        write_just_taken = 1'b0;
        read_just_taken = 1'b0;
        last_bvalid = 1'b0;
        last_rvalid = 1'b0;
        continue;
      end
      reset_seen = 1'b0;
      if (awready !== wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (awready === 1'b1 && !(awvalid && wvalid))
        fail("s_axi_awready without both write valids");
      if (write_just_taken && bvalid !== 1'b1)
        fail("s_axi_bvalid not high in the cycle after the write was taken");
      if (read_just_taken && rvalid !== 1'b1)
        fail("s_axi_rvalid not high in the cycle after the read was taken");
      if (last_bvalid && !last_bready && bvalid !== 1'b1)
        fail("s_axi_bvalid dropped before s_axi_bready");
      if (last_rvalid && !last_rready && rvalid !== 1'b1)
        fail("s_axi_rvalid dropped before s_axi_rready");
      if ((awready === 1'b1 || arready === 1'b1) && (pending_b || pending_r))
        fail("AXI transfer taken while another one was still answering");
      if (awready === 1'b1 && arready === 1'b1)
        fail("AXI write and read taken in the same cycle");
      if (bvalid === 1'b1 && !pending_b && !write_just_taken)
        fail("s_axi_bvalid without a write");
      if (rvalid === 1'b1 && !pending_r && !read_just_taken)
        fail("s_axi_rvalid without a read");

      if (bvalid === 1'b1 && bready === 1'b1)
        pending_b = 1'b0;
      if (rvalid === 1'b1 && rready === 1'b1)
        pending_r = 1'b0;
      if (write_just_taken)
        pending_b = !(bvalid === 1'b1 && bready === 1'b1);
      if (read_just_taken)
        pending_r = !(rvalid === 1'b1 && rready === 1'b1);
      write_just_taken = (awready === 1'b1 && awvalid === 1'b1 && wvalid === 1'b1);
      read_just_taken = (arready === 1'b1 && arvalid === 1'b1);
      last_bvalid = bvalid;
      last_bready = bready;
      last_rvalid = rvalid;
      last_rready = rready;
    end
  end

endmodule
