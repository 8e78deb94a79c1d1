// Clock gate wrapper
module xtc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Latch-based cell from the kit, test enable on SCE
  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .GATE(enable),
    .SCE (test_enable),
    .CLK (clk)
  );

endmodule
