// Pollux-XTC crosstalk compensator

module xtc_top
  import xtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  cfg_clk,
  input  logic                  rst_n,
  input  logic                  cfg_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // pixel input
  input  logic [BEAT_BITS-1:0]  pix_in_data,
  input  logic                  pix_in_valid,
  input  logic                  pix_in_sof,
  input  logic                  pix_in_eol,
  output logic                  pix_in_ready,

  // pixel output
  output logic [BEAT_BITS-1:0]  pix_out_data,
  output logic                  pix_out_valid,
  output logic                  pix_out_sof,
  output logic                  pix_out_eol,
  input  logic                  pix_out_ready,

  // AXI4-Lite
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [11:0]           axi_araddr,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rvalid,
  input  logic                  axi_rready
);

  localparam int TERM_BITS = 16;

  // Resets
  logic core_rst_n;
  logic config_rst_n;

  xtc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  xtc_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (config_rst_n)
  );

  // Configuration
  logic                    enable;
  logic                    row_error_clear;
  logic                    coef_request;
  logic [2*COEF_WIDTH-1:0] coef_data;
  logic                    core_idle;
  logic                    core_row_error;
  logic [2*COEF_WIDTH-1:0] coef_readback;
  logic                    coef_ack;

  xtc_config u_config (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (config_rst_n),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .core_idle       (core_idle),
    .core_row_error  (core_row_error),
    .coef_readback   (coef_readback),
    .coef_ack        (coef_ack),
    .enable          (enable),
    .row_error_clear (row_error_clear),
    .coef_request    (coef_request),
    .coef_data       (coef_data)
  );

  // Coefficient chain, from the loader through tiles 0 to 5 and back
  wire  [TILES:0][COEF_WIDTH-1:0] coef_link;
  logic                           coef_shift;

  xtc_coef_loader u_coef_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .coef_request  (coef_request),
    .coef_data     (coef_data),
    .coef_ack      (coef_ack),
    .coef_readback (coef_readback),
    .coef_shift    (coef_shift),
    .coef_in       (coef_link[0]),
    .coef_out      (coef_link[TILES])
  );

  // Beat path
  logic                                 adv;
  logic                                 output_room;
  logic                                 output_busy;
  logic                                 write_pending;
  logic [BEAT_BITS-1:0]                 beat_data;
  logic                                 beat_first;
  logic                                 beat_row_end;
  logic                                 beat_odd;
  logic                                 beat_first_row;
  logic                                 read_enable;
  logic [SRAM_ADDR_BITS-1:0]            read_address;
  logic                                 tile_out_valid;
  logic                                 tile_out_odd;
  logic                                 tile_out_last;
  logic                                 collect_valid;
  logic                                 collect_sof;
  logic                                 collect_last;

  xtc_beat_sequencer u_beat_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_eol      (pix_in_eol),
    .pix_in_ready    (pix_in_ready),
    .enable          (enable),
    .row_error_clear (row_error_clear),
    .idle            (core_idle),
    .row_error       (core_row_error),
    .output_room     (output_room),
    .output_busy     (output_busy),
    .write_pending   (write_pending),
    .adv             (adv),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_row_end    (beat_row_end),
    .beat_odd        (beat_odd),
    .beat_first_row  (beat_first_row),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .tile_out_valid  (tile_out_valid),
    .tile_out_odd    (tile_out_odd),
    .tile_out_last   (tile_out_last),
    .collect_valid   (collect_valid),
    .collect_sof     (collect_sof),
    .collect_last    (collect_last)
  );

  logic [TILES-1:0][PIXEL_BITS-1:0]     feed_code;
  logic [TILES-1:0][PIXEL_BITS-1:0]     feed_prev;
  logic [TILES-1:0]                     feed_first_row;
  logic                                 feed_west_edge;
  logic                                 feed_east_edge;
  wire  [TILES-1:0][PIXEL_BITS-1:0]     comp_code;
  logic                                 sram_read;
  logic                                 sram_write;
  logic [SRAM_ADDR_BITS-1:0]            sram_address;
  logic [TILES-1:0][SRAM_DATA_BITS-1:0] sram_write_data;
  wire  [TILES-1:0][SRAM_DATA_BITS-1:0] sram_read_data;

  xtc_feeder u_feeder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .adv             (adv),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_row_end    (beat_row_end),
    .beat_odd        (beat_odd),
    .beat_first_row  (beat_first_row),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .tile_out_valid  (tile_out_valid),
    .tile_out_odd    (tile_out_odd),
    .tile_out_last   (tile_out_last),
    .collect_valid   (collect_valid),
    .collect_sof     (collect_sof),
    .collect_last    (collect_last),
    .feed_code       (feed_code),
    .feed_prev       (feed_prev),
    .feed_first_row  (feed_first_row),
    .feed_west_edge  (feed_west_edge),
    .feed_east_edge  (feed_east_edge),
    .comp_code       (comp_code),
    .sram_read       (sram_read),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .pix_out_data    (pix_out_data),
    .pix_out_valid   (pix_out_valid),
    .pix_out_sof     (pix_out_sof),
    .pix_out_eol     (pix_out_eol),
    .pix_out_ready   (pix_out_ready),
    .output_room     (output_room),
    .output_busy     (output_busy),
    .write_pending   (write_pending)
  );

  // Lateral terms. West terms pass eastward from tile to tile and wrap back
  // to tile 0 through a register. Tile 5 takes its east term from tile 0's
  // stage 4, which holds the next beat of the row.
  wire  [TILES:0][TERM_BITS-1:0]  west_term;
  wire  [TILES:0][TERM_BITS-1:0]  east_term;
  wire  [TILES-1:0][TERM_BITS-1:0] lead_term;

  xtc_wrap_link #(
    .TERM_BITS (TERM_BITS)
  ) u_wrap_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .adv       (adv),
    .east_term (west_term[TILES]),
    .west_term (west_term[0])
  );

  assign east_term[TILES] = lead_term[0];

  // Scan chains run through the tiles and are stitched further after synthesis
  wire  [TILES:0][TILE_CHAINS-1:0] scan_link;

  assign scan_link[0] = scan_in[TILE_CHAINS-1:0];
  assign scan_out = '0;

  // Edge flags go to tile 0 and tile 5 only
  wire  [TILES-1:0] west_edge;
  wire  [TILES-1:0] east_edge;

  assign west_edge = {{(TILES - 1){1'b0}}, feed_west_edge};
  assign east_edge = {feed_east_edge, {(TILES - 1){1'b0}}};

  // Tiles and their row memories
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    xtc_tile u_tile (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .adv            (adv),
      .coef_shift     (coef_shift),
      .feed_code      (feed_code[t]),
      .feed_prev      (feed_prev[t]),
      .feed_first_row (feed_first_row[t]),
      .feed_west_edge (west_edge[t]),
      .feed_east_edge (east_edge[t]),
      .comp_code      (comp_code[t]),
      .west_lat_in    (west_term[t]),
      .east_lat_out   (west_term[t+1]),
      .west_lat_out   (east_term[t]),
      .west_lat_lead  (lead_term[t]),
      .east_lat_in    (east_term[t+1]),
      .coef_in        (coef_link[t]),
      .coef_out       (coef_link[t+1]),
      .scan_in        (scan_link[t]),
      .scan_out       (scan_link[t+1])
    );

    xtc_row_sram u_row_sram (
      .clk          (clk),
      .read_enable  (sram_read),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (sram_write_data[t]),
      .read_data    (sram_read_data[t])
    );
  end

endmodule
