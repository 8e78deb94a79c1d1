// Coefficient chain loader

module xtc_coef_loader
  import xtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration handshake
  input  logic                    coef_request,
  input  logic [2*COEF_WIDTH-1:0] coef_data,
  output logic                    coef_ack,
  output logic [2*COEF_WIDTH-1:0] coef_readback,

  // chain
  output logic                    coef_shift,
  output logic [COEF_WIDTH-1:0]   coef_in,
  input  logic [COEF_WIDTH-1:0]   coef_out
);

  logic [2*COEF_WIDTH-1:0] word;
  logic                    second;
  logic                    start;

  assign start = coef_request & ~coef_ack & ~coef_shift;
  assign coef_in = word[COEF_WIDTH-1:0];

  // Shift the low half, then the high half. A started pair always finishes,
  // whatever the request does meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      coef_shift <= 1'b0;
      second <= 1'b0;
    end else if (start) begin
      word <= coef_data;
      coef_shift <= 1'b1;
    end else if (coef_shift && !second) begin
      word[COEF_WIDTH-1:0] <= word[2*COEF_WIDTH-1:COEF_WIDTH];
      second <= 1'b1;
    end else if (coef_shift) begin
      coef_shift <= 1'b0;
      second <= 1'b0;
    end
  end

  // Keep the words that leave the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_readback <= '0;
    end else if (coef_shift && !second) begin
      coef_readback[COEF_WIDTH-1:0] <= coef_out;
    end else if (coef_shift) begin
      coef_readback[2*COEF_WIDTH-1:COEF_WIDTH] <= coef_out;
    end
  end

  // Acknowledge after the second shift until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ack <= 1'b0;
    end else if (coef_shift && second) begin
      coef_ack <= 1'b1;
    end else if (!coef_request) begin
      coef_ack <= 1'b0;
    end
  end

endmodule
