// Alarm outputs on axi_aclk
module alarm_outputs (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        status_lof,
  input  logic        status_parse,
  input  logic        status_lost,
  input  logic [2:0]  alarm_mask,
  output logic        alarm_lof,
  output logic        alarm_parse,
  output logic        alarm_lost_word
);

  // The status bits come from the core clock, a synchronous path.
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      alarm_lof <= 1'b0;
      alarm_parse <= 1'b0;
      alarm_lost_word <= 1'b0;
    end else begin
      alarm_lof <= status_lof & alarm_mask[0];
      alarm_parse <= status_parse & alarm_mask[1];
      alarm_lost_word <= status_lost & alarm_mask[2];
    end
  end

endmodule
