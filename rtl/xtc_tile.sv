// Crosstalk tile
module xtc_tile
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic                   adv,
  input  logic                   coef_shift,
  input  logic [PIXEL_BITS-1:0]  feed_code,
  input  logic [PIXEL_BITS-1:0]  feed_prev,
  input  logic                   feed_first_row,
  input  logic                   feed_west_edge,
  input  logic                   feed_east_edge,
  output logic [PIXEL_BITS-1:0]  comp_code,
  input  logic [15:0]            west_lat_in,
  output logic [15:0]            east_lat_out,
  output logic [15:0]            west_lat_out,
  output logic [15:0]            west_lat_lead,
  input  logic [15:0]            east_lat_in,
  input  logic [COEF_WIDTH-1:0]  coef_in,
  output logic [COEF_WIDTH-1:0]  coef_out,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Stage 0: input register and the flag pipeline
  logic                  input_clk;
  logic [PIXEL_BITS-1:0] code_s0;
  logic [PIXEL_BITS-1:0] prev_s0;
  logic                  first_row_s0;
  logic [4:0]            west_edge_stage;
  logic [5:0]            east_edge_stage;

  xtc_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_s0 <= '0;
      prev_s0 <= '0;
      first_row_s0 <= 1'b0;
      west_edge_stage <= '0;
      east_edge_stage <= '0;
    end else begin
      code_s0 <= feed_code;
      prev_s0 <= feed_prev;
      first_row_s0 <= feed_first_row;
      west_edge_stage <= {west_edge_stage[3:0], feed_west_edge};
      east_edge_stage <= {east_edge_stage[4:0], feed_east_edge};
    end
  end

  // Lateral terms between the lanes and across the tile edges
  logic [15:0] lat [LANES];
  logic [15:0] lat_late [LANES];
  logic [15:0] zero_swing_lat [LANES];
  logic [15:0] west_lat [LANES];
  logic [15:0] east_lat [LANES];

  assign west_lat[0] = west_edge_stage[4] ? zero_swing_lat[2] : west_lat_in;
  assign west_lat[1] = lat[0];
  assign west_lat[2] = lat[1];

  assign east_lat[0] = lat_late[1];
  assign east_lat[1] = lat_late[2];
  assign east_lat[2] = east_edge_stage[5] ? zero_swing_lat[0] : east_lat_in;

  assign east_lat_out = lat[2];
  assign west_lat_lead = lat[0];
  assign west_lat_out = lat_late[0];

  // Lanes, chained from coef_in through lane 0, 1 and 2
  logic [COEF_WIDTH-1:0] chain [LANES+1];

  assign chain[0] = coef_in;
  assign coef_out = chain[LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xtc_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .adv           (adv),
      .coef_shift    (coef_shift),
      .coef_in       (chain[lane]),
      .coef_out      (chain[lane+1]),
      .code          (code_s0[lane*CODE_BITS +: CODE_BITS]),
      .prev          (prev_s0[lane*CODE_BITS +: CODE_BITS]),
      .first_row     (first_row_s0),
      .west_lat      (west_lat[lane]),
      .east_lat      (east_lat[lane]),
      .lat           (lat[lane]),
      .lat_late      (lat_late[lane]),
      .zero_swing_lat(zero_swing_lat[lane]),
      .comp_code     (comp_code[lane*CODE_BITS +: CODE_BITS])
    );
  end

endmodule
