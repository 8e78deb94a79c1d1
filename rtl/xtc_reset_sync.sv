// Reset synchronizer

module xtc_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  // Sample the port reset without a reset of their own, so that the domain's
  // reset asserts and releases on a clock edge.
  always_ff @(posedge clk) begin
    stage_first <= rst_in_n;
    stage_second <= stage_first;
  end

  // Bypass in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : stage_second;

endmodule
