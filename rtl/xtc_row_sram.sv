// Row memory

module xtc_row_sram
  import xtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      read_enable,
  input  logic                      write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] address,
  input  logic [SRAM_DATA_BITS-1:0] write_data,
  output logic [SRAM_DATA_BITS-1:0] read_data
);

  // Tie off the BIST port and the bit mask
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({SRAM_DATA_BITS{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({SRAM_ADDR_BITS{1'b0}}),
    .A_BIST_DIN  ({SRAM_DATA_BITS{1'b0}}),
    .A_BIST_BM   ({SRAM_DATA_BITS{1'b0}})
  );

  // Check no read and write in one cycle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      assert (!write_enable);
    end
  end

endmodule
