// Lateral term wrap from the last tile to the first

module xtc_wrap_link #(
  parameter int TERM_BITS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 adv,
  input  logic [TERM_BITS-1:0] east_term,
  output logic [TERM_BITS-1:0] west_term
);

  logic advance_clk;

  xtc_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // Hold the previous beat's term
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_term <= '0;
    end else begin
      west_term <= east_term;
    end
  end

endmodule
