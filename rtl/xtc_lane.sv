// Crosstalk lane
module xtc_lane
  import xtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  adv,
  input  logic                  coef_shift,
  input  logic [COEF_WIDTH-1:0] coef_in,
  output logic [COEF_WIDTH-1:0] coef_out,
  input  logic [CODE_BITS-1:0]  code,
  input  logic [CODE_BITS-1:0]  prev,
  input  logic                  first_row,
  input  logic [15:0]           west_lat,
  input  logic [15:0]           east_lat,
  output logic [15:0]           lat,
  output logic [15:0]           lat_late,
  output logic [15:0]           zero_swing_lat,
  output logic [CODE_BITS-1:0]  comp_code
);

  // Coefficient table
  logic [LANE_TABLE_BITS-1:0] image;

  xtc_coef_table u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .coef_shift(coef_shift),
    .coef_in   (coef_in),
    .coef_out  (coef_out),
    .image     (image)
  );

  // Image layout
  logic [SEGMENTS*16-1:0] vertical_bases;
  logic [SEGMENTS*16-1:0] lateral_bases;
  logic [SEGMENTS*12-1:0] vertical_slopes;
  logic [SEGMENTS*12-1:0] lateral_slopes;
  logic [SEGMENTS*12-1:0] gain_bases;
  logic [SEGMENTS*8-1:0]  gain_slopes;

  assign vertical_bases = image[0 +: SEGMENTS*16];
  assign lateral_bases = image[SEGMENTS*16 +: SEGMENTS*16];
  assign vertical_slopes = image[SEGMENTS*32 +: SEGMENTS*12];
  assign lateral_slopes = image[SEGMENTS*44 +: SEGMENTS*12];
  assign gain_bases = image[SEGMENTS*56 +: SEGMENTS*12];
  assign gain_slopes = image[SEGMENTS*68 +: SEGMENTS*8];

  // Lateral term of a zero swing, used at the panel edges
  assign zero_swing_lat = lateral_bases[(SEGMENTS/2)*16 +: 16];

  // Pipeline clocks, stages 1 to 4 and 5 to 9
  logic front_clk;
  logic back_clk;

  xtc_clock_gate u_front_gate (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (front_clk)
  );

  xtc_clock_gate u_back_gate (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (back_clk)
  );

  // Stage 1: swing against the previous row
  logic signed [CODE_BITS:0] swing;
  logic signed [CODE_BITS:0] swing_s1;
  logic [CODE_BITS-1:0]      code_s1;

  assign swing = first_row ? '0 : $signed({1'b0, code}) - $signed({1'b0, prev});

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      swing_s1 <= '0;
      code_s1 <= '0;
    end else begin
      swing_s1 <= swing;
      code_s1 <= code;
    end
  end

  // Segment and offset, where u = d + 1024 is d with its sign bit inverted
  logic [CODE_BITS:0]           swing_unsigned;
  logic [SEG_BITS-1:0]          swing_segment;
  logic [SWING_OFFSET_BITS-1:0] swing_offset;
  logic [SEG_BITS-1:0]          gain_segment;
  logic [GAIN_OFFSET_BITS-1:0]  gain_offset;

  assign swing_unsigned = {~swing_s1[CODE_BITS], swing_s1[CODE_BITS-1:0]};
  assign swing_segment = swing_unsigned[CODE_BITS -: SEG_BITS];
  assign swing_offset = swing_unsigned[SWING_OFFSET_BITS-1:0];
  assign gain_segment = code_s1[CODE_BITS-1 -: SEG_BITS];
  assign gain_offset = code_s1[GAIN_OFFSET_BITS-1:0];

  // Stages 2 to 4: table read, slope times offset, term
  logic [15:0] vertical;
  logic [11:0] gain;

  xtc_pwl #(
    .BASE_BITS  (16),
    .BASE_SIGNED(1'b1),
    .SLOPE_BITS (12),
    .OFFSET_BITS(SWING_OFFSET_BITS),
    .ROUND_BITS (4)
  ) u_vertical (
    .clk    (front_clk),
    .rst_n  (rst_n),
    .segment(swing_segment),
    .offset (swing_offset),
    .bases  (vertical_bases),
    .slopes (vertical_slopes),
    .term   (vertical)
  );

  xtc_pwl #(
    .BASE_BITS  (16),
    .BASE_SIGNED(1'b1),
    .SLOPE_BITS (12),
    .OFFSET_BITS(SWING_OFFSET_BITS),
    .ROUND_BITS (4)
  ) u_lateral (
    .clk    (front_clk),
    .rst_n  (rst_n),
    .segment(swing_segment),
    .offset (swing_offset),
    .bases  (lateral_bases),
    .slopes (lateral_slopes),
    .term   (lat)
  );

  xtc_pwl #(
    .BASE_BITS  (12),
    .BASE_SIGNED(1'b0),
    .SLOPE_BITS (8),
    .OFFSET_BITS(GAIN_OFFSET_BITS),
    .ROUND_BITS (2)
  ) u_gain (
    .clk    (front_clk),
    .rst_n  (rst_n),
    .segment(gain_segment),
    .offset (gain_offset),
    .bases  (gain_bases),
    .slopes (gain_slopes),
    .term   (gain)
  );

  // Carry the code to stage 4
  logic [CODE_BITS-1:0] code_s2;
  logic [CODE_BITS-1:0] code_s3;
  logic [CODE_BITS-1:0] code_s4;

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_s2 <= '0;
      code_s3 <= '0;
      code_s4 <= '0;
    end else begin
      code_s2 <= code_s1;
      code_s3 <= code_s2;
      code_s4 <= code_s3;
    end
  end

  // Stage 5: add the west term
  logic signed [16:0]   partial_s5;
  logic [11:0]          gain_s5;
  logic [CODE_BITS-1:0] code_s5;

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_s5 <= '0;
      lat_late <= '0;
      gain_s5 <= '0;
      code_s5 <= '0;
    end else begin
      partial_s5 <= 17'($signed(vertical)) + 17'($signed(west_lat));
      lat_late <= lat;
      gain_s5 <= gain;
      code_s5 <= code_s4;
    end
  end

  // Stage 6: add the east term
  logic signed [17:0]   sum_s6;
  logic [11:0]          gain_s6;
  logic [CODE_BITS-1:0] code_s6;

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_s6 <= '0;
      gain_s6 <= '0;
      code_s6 <= '0;
    end else begin
      sum_s6 <= 18'(partial_s5) + 18'($signed(east_lat));
      gain_s6 <= gain_s5;
      code_s6 <= code_s5;
    end
  end

  // Stage 7: partial products of s and g, split at gain bit 6
  logic signed [23:0]   low_product_s7;
  logic signed [23:0]   high_product_s7;
  logic [CODE_BITS-1:0] code_s7;

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product_s7 <= '0;
      high_product_s7 <= '0;
      code_s7 <= '0;
    end else begin
      low_product_s7 <= 24'(sum_s6) * 24'($signed({1'b0, gain_s6[5:0]}));
      high_product_s7 <= 24'(sum_s6) * 24'($signed({1'b0, gain_s6[11:6]}));
      code_s7 <= code_s6;
    end
  end

  // Stage 8: error e, rounded half up to 1/64 code
  logic signed [29:0]   product;
  logic signed [19:0]   error_s8;
  logic [CODE_BITS-1:0] code_s8;

  assign product = 30'(low_product_s7) + (30'(high_product_s7) <<< 6) + 30'sd512;

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_s8 <= '0;
      code_s8 <= '0;
    end else begin
      error_s8 <= 20'(product >>> 10);
      code_s8 <= code_s7;
    end
  end

  // Stage 9: corrected code, rounded half up and clamped to 0..1023
  logic signed [20:0] corrected;
  logic signed [14:0] shifted;

  assign corrected = $signed({5'b0, code_s8, 6'd32}) + 21'(error_s8);
  assign shifted = 15'(corrected >>> 6);

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_code <= '0;
    end else if (shifted[14]) begin
      comp_code <= '0;
    end else if (|shifted[13:10]) begin
      comp_code <= '1;
    end else begin
      comp_code <= shifted[9:0];
    end
  end

endmodule
