// Piecewise-linear evaluation
module xtc_pwl
  import xtc_pkg::*;
#(
  parameter int BASE_BITS = 16,
  parameter bit BASE_SIGNED = 1'b1,
  parameter int SLOPE_BITS = 12,
  parameter int OFFSET_BITS = SWING_OFFSET_BITS,
  parameter int ROUND_BITS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SEG_BITS-1:0]            segment,
  input  logic [OFFSET_BITS-1:0]         offset,
  input  logic [SEGMENTS*BASE_BITS-1:0]  bases,
  input  logic [SEGMENTS*SLOPE_BITS-1:0] slopes,
  output logic [BASE_BITS-1:0]           term
);

  localparam int PRODUCT_BITS = SLOPE_BITS + OFFSET_BITS;
  localparam int SHIFTED_BASE_BITS = BASE_BITS + 1 + ROUND_BITS;
  localparam int SUM_BITS = (SHIFTED_BASE_BITS > PRODUCT_BITS ? SHIFTED_BASE_BITS : PRODUCT_BITS) + 1;
  localparam int ROUNDED_BITS = SUM_BITS - ROUND_BITS;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1) <<< (ROUND_BITS - 1);

  // Saturation limits of the base format
  localparam int TERM_MAX_VALUE = BASE_SIGNED ? (1 << (BASE_BITS - 1)) - 1 : (1 << BASE_BITS) - 1;
  localparam int TERM_MIN_VALUE = BASE_SIGNED ? -(1 << (BASE_BITS - 1)) : 0;
  localparam logic signed [ROUNDED_BITS-1:0] TERM_MAX = ROUNDED_BITS'(TERM_MAX_VALUE);
  localparam logic signed [ROUNDED_BITS-1:0] TERM_MIN = ROUNDED_BITS'(TERM_MIN_VALUE);

  // Stage 2: table read
  logic [BASE_BITS-1:0]   base_s2;
  logic [SLOPE_BITS-1:0]  slope_s2;
  logic [OFFSET_BITS-1:0] offset_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_s2 <= '0;
      slope_s2 <= '0;
      offset_s2 <= '0;
    end else begin
      base_s2 <= bases[segment*BASE_BITS +: BASE_BITS];
      slope_s2 <= slopes[segment*SLOPE_BITS +: SLOPE_BITS];
      offset_s2 <= offset;
    end
  end

  // Stage 3: slope times offset
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] product_s3;
  logic [BASE_BITS-1:0]           base_s3;

  assign product = PRODUCT_BITS'($signed(slope_s2)) * PRODUCT_BITS'($signed({1'b0, offset_s2}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_s3 <= '0;
      base_s3 <= '0;
    end else begin
      product_s3 <= product;
      base_s3 <= base_s2;
    end
  end

  // Stage 4: add the rounded product to the base and saturate
  logic signed [BASE_BITS:0]       base_extended;
  logic signed [SUM_BITS-1:0]      sum;
  logic signed [ROUNDED_BITS-1:0]  rounded;
  logic [BASE_BITS-1:0]            saturated;

  assign base_extended = {BASE_SIGNED & base_s3[BASE_BITS-1], base_s3};
  assign sum = (SUM_BITS'(base_extended) <<< ROUND_BITS) + SUM_BITS'(product_s3) + HALF;
  assign rounded = ROUNDED_BITS'(sum >>> ROUND_BITS);

  assign saturated = rounded > TERM_MAX ? TERM_MAX[BASE_BITS-1:0]
                   : rounded < TERM_MIN ? TERM_MIN[BASE_BITS-1:0]
                   : rounded[BASE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term <= saturated;
    end
  end

endmodule
