// Tile feeder, row memory port and output buffer

module xtc_feeder
  import xtc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    adv,

  // sequencer stage
  input  logic [BEAT_BITS-1:0]                    beat_data,
  input  logic                                    beat_first,
  input  logic                                    beat_row_end,
  input  logic                                    beat_odd,
  input  logic                                    beat_first_row,

  // row memory read
  input  logic                                    read_enable,
  input  logic [SRAM_ADDR_BITS-1:0]               read_address,

  // tile output and collection stage
  input  logic                                    tile_out_valid,
  input  logic                                    tile_out_odd,
  input  logic                                    tile_out_last,
  input  logic                                    collect_valid,
  input  logic                                    collect_sof,
  input  logic                                    collect_last,

  // tiles
  output wire  [TILES-1:0][PIXEL_BITS-1:0]        feed_code,
  output wire  [TILES-1:0][PIXEL_BITS-1:0]        feed_prev,
  output wire  [TILES-1:0]                        feed_first_row,
  output logic                                    feed_west_edge,
  output logic                                    feed_east_edge,
  input  logic [TILES-1:0][PIXEL_BITS-1:0]        comp_code,

  // row memories
  output logic                                    sram_read,
  output logic                                    sram_write,
  output logic [SRAM_ADDR_BITS-1:0]               sram_address,
  output wire  [TILES-1:0][SRAM_DATA_BITS-1:0]    sram_write_data,
  input  logic [TILES-1:0][SRAM_DATA_BITS-1:0]    sram_read_data,

  // pixel output
  output logic [BEAT_BITS-1:0]                    pix_out_data,
  output logic                                    pix_out_valid,
  output logic                                    pix_out_sof,
  output logic                                    pix_out_eol,
  input  logic                                    pix_out_ready,

  // state for the sequencer
  output logic                                    output_room,
  output logic                                    output_busy,
  output logic                                    write_pending
);

  localparam int PAIR_BITS = 2 * PIXEL_BITS;

  logic                 write_load;
  wire  [BEAT_BITS-1:0] collect_beat;

  // Load the write buffer as beat 2j + 1 or a row's last beat enters collection
  assign write_load = adv & tile_out_valid & (tile_out_odd | tile_out_last);

  for (genvar t = 0; t < TILES; t++) begin : g_slice
    logic                  advance_clk;
    logic                  write_clk;
    logic [PIXEL_BITS-1:0] code;
    logic                  first_row;
    logic                  odd;
    logic [PAIR_BITS-1:0]  capture;
    logic [PIXEL_BITS-1:0] collect;
    logic [PIXEL_BITS-1:0] write_low;
    logic [PIXEL_BITS-1:0] write_high;

    xtc_clock_gate u_advance_gate (
      .clk         (clk),
      .enable      (adv),
      .test_enable (scan_en),
      .gated_clk   (advance_clk)
    );

    // Distribute the beat, capture the row memory and collect the result.
    // The capture bank sits on the memory's output with nothing in between,
    // because its data arrive late in the cycle.
    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
        first_row <= 1'b0;
        odd <= 1'b0;
        capture <= '0;
        collect <= '0;
      end else begin
        code <= beat_data[t*PIXEL_BITS +: PIXEL_BITS];
        first_row <= beat_first_row;
        odd <= beat_odd;
        capture <= sram_read_data[t][PAIR_BITS-1:0];
        collect <= comp_code[t];
      end
    end

    assign feed_code[t] = code;
    assign feed_first_row[t] = first_row;
    assign feed_prev[t] = odd ? capture[PAIR_BITS-1:PIXEL_BITS] : capture[PIXEL_BITS-1:0];
    assign collect_beat[t*PIXEL_BITS +: PIXEL_BITS] = collect;

    // Edge flags
    if (t == 0) begin : g_west_edge
      always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
          feed_west_edge <= 1'b0;
        end else begin
          feed_west_edge <= beat_first;
        end
      end
    end

    if (t == TILES - 1) begin : g_east_edge
      always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
          feed_east_edge <= 1'b0;
        end else begin
          feed_east_edge <= beat_row_end;
        end
      end
    end

    // Pair the codes of beats 2j and 2j + 1
    xtc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_low <= '0;
        write_high <= '0;
      end else begin
        write_low <= tile_out_odd ? collect : comp_code[t];
        write_high <= tile_out_odd ? comp_code[t] : '0;
      end
    end

    assign sram_write_data[t] = {{(SRAM_DATA_BITS - PAIR_BITS){1'b0}}, write_high, write_low};
  end

  // Row memory port
  logic [SRAM_ADDR_BITS-1:0] write_word;
  logic                      write_last;

  assign sram_read = read_enable;
  assign sram_write = write_pending & ~read_enable;
  assign sram_address = read_enable ? read_address : write_word;

  // Write in the first cycle without a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_load | (write_pending & read_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
    end else if (write_load) begin
      write_last <= tile_out_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (sram_write) begin
      write_word <= write_last ? '0 : write_word + 1'b1;
    end
  end

  // Output skid buffer
  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 sof;
    logic                 eol;
  } output_t;

  output_t collected;
  output_t head;
  output_t skid;
  logic    push;
  logic    head_valid;
  logic    skid_valid;
  logic    head_free;
  logic    head_load;
  logic    skid_load;
  logic    head_clk;
  logic    skid_clk;

  assign collected.data = collect_beat;
  assign collected.sof = collect_sof;
  assign collected.eol = collect_last;

  assign push = adv & collect_valid;
  assign head_free = ~head_valid | pix_out_ready;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & (skid_valid | ~head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | push;
      skid_valid <= head_free ? (skid_valid & push) : (skid_valid | push);
    end
  end

  xtc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= skid_valid ? skid : collected;
    end
  end

  xtc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= collected;
    end
  end

  assign pix_out_data = head.data;
  assign pix_out_valid = head_valid;
  assign pix_out_sof = head.sof;
  assign pix_out_eol = head.eol;
  assign output_room = ~skid_valid;
  assign output_busy = head_valid;

endmodule
