// The slave handles one transfer at a time and takes a write first when both
// are offered. It captures the address and data while idle, raises the ready
// signals for one cycle, and the register access happens at that handshake.
module axi_lite_slave (
  input  logic         clk,
  input  logic         resetn,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [9:0]   register_index,
  output logic [31:0]  write_data,
  output logic         write_strobe,
  input  logic         write_error,
  input  logic [31:0]  read_data,
  input  logic         read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_accept;
  logic read_accept;
  logic idle;
  logic write_request;
  logic read_request;

  assign idle = !(write_accept || s_axi_bvalid || read_accept || s_axi_rvalid);
  assign write_request = idle && s_axi_awvalid && s_axi_wvalid;
  assign read_request = idle && s_axi_arvalid && !write_request;
  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;
  assign write_strobe = write_accept;

  // request capture
  always_ff @(posedge clk) begin
    if (write_request) begin
      register_index <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
    end else if (read_request) begin
      register_index <= s_axi_araddr[11:2];
    end
  end

  // write channel
  always_ff @(posedge clk) begin
    if (!resetn) begin
      write_accept <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_request) begin
      write_accept <= 1'b1;
    end else if (write_accept) begin
      write_accept <= 1'b0;
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axi_bvalid && s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    if (!resetn) begin
      read_accept <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else if (read_request) begin
      read_accept <= 1'b1;
    end else if (read_accept) begin
      read_accept <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
      s_axi_rdata <= read_error ? '0 : read_data;
    end else if (s_axi_rvalid && s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
