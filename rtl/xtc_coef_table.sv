// Lane coefficient table
module xtc_coef_table
  import xtc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       coef_shift,
  input  logic [COEF_WIDTH-1:0]      coef_in,
  output logic [COEF_WIDTH-1:0]      coef_out,
  output logic [LANE_TABLE_BITS-1:0] image
);

  // Gate the words in groups of 16 (256 flops) to keep each gate's fanout moderate
  localparam int GROUP_BITS = 16 * COEF_WIDTH;
  localparam int GROUPS = (LANE_TABLE_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // Shifted image: the incoming word enters word 0
  logic [LANE_TABLE_BITS-1:0] shifted;

  assign shifted = {image[LANE_TABLE_BITS-COEF_WIDTH-1:0], coef_in};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < LANE_TABLE_BITS ? LOW + GROUP_BITS : LANE_TABLE_BITS) - 1;

    logic             shift_clk;
    logic [HIGH:LOW]  words;

    xtc_clock_gate u_gate (
      .clk        (clk),
      .enable     (coef_shift),
      .test_enable(scan_en),
      .gated_clk  (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        words <= '0;
      end else begin
        words <= shifted[HIGH:LOW];
      end
    end

    assign image[HIGH:LOW] = words;
  end

  // Word N-1 leaves the lane
  assign coef_out = image[LANE_TABLE_BITS-1 -: COEF_WIDTH];

endmodule
