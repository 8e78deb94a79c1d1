// Beat sequencer

module xtc_beat_sequencer
  import xtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // pixel input
  input  logic [BEAT_BITS-1:0]      pix_in_data,
  input  logic                      pix_in_valid,
  input  logic                      pix_in_sof,
  input  logic                      pix_in_eol,
  output logic                      pix_in_ready,

  // configuration levels
  input  logic                      enable,
  input  logic                      row_error_clear,
  output logic                      idle,
  output logic                      row_error,

  // feeder state
  input  logic                      output_room,
  input  logic                      output_busy,
  input  logic                      write_pending,

  output logic                      adv,

  // sequencer stage
  output logic [BEAT_BITS-1:0]      beat_data,
  output logic                      beat_first,
  output logic                      beat_row_end,
  output logic                      beat_odd,
  output logic                      beat_first_row,

  // row memory read
  output logic                      read_enable,
  output logic [SRAM_ADDR_BITS-1:0] read_address,

  // tile output and collection stage
  output logic                      tile_out_valid,
  output logic                      tile_out_odd,
  output logic                      tile_out_last,
  output logic                      collect_valid,
  output logic                      collect_sof,
  output logic                      collect_last
);

  localparam int INDEX_BITS = $clog2(ROW_BEATS);
  localparam int TILE_STAGES = 10;
  localparam int FLAG_STAGES = TILE_STAGES + 1;

  typedef struct packed {
    logic [BEAT_BITS-1:0]      data;
    logic [SRAM_ADDR_BITS-1:0] word;
    logic                      odd;
    logic                      sof;
    logic                      first;
    logic                      last;
    logic                      first_row;
  } beat_t;

  // Row position of the incoming beat
  logic                  accept;
  logic                  row_open;
  logic                  row_open_next;
  logic [INDEX_BITS-1:0] next_index;
  logic [INDEX_BITS-1:0] index;
  logic                  first;
  logic                  full_length;
  logic                  last;
  logic                  short_end;
  logic                  history;
  logic                  row_first_row;
  logic                  first_row;
  logic                  row_error_event;

  assign accept = pix_in_valid & pix_in_ready;
  assign first = pix_in_sof | ~row_open;
  assign index = pix_in_sof ? '0 : next_index;
  assign full_length = index == INDEX_BITS'(ROW_BEATS - 1);
  assign last = pix_in_eol | full_length;
  assign short_end = pix_in_eol & ~full_length;
  assign first_row = first ? (pix_in_sof | ~history) : row_first_row;
  assign row_open_next = accept ? ~last : row_open;
  assign row_error_event = accept & (short_end | (pix_in_sof & row_open));

  // Count beats of the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      row_first_row <= 1'b0;
    end else if (accept) begin
      next_index <= last ? '0 : index + 1'b1;
      row_first_row <= first_row;
    end
  end

  // Track row history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 1'b0;
    end else if (accept && short_end) begin
      history <= 1'b0;
    end else if (accept && pix_in_sof) begin
      history <= 1'b1;
    end
  end

  // Input skid buffer
  beat_t incoming;
  beat_t head;
  beat_t skid;
  logic  head_valid;
  logic  skid_valid;
  logic  head_free;
  logic  head_load;
  logic  skid_load;
  logic  head_valid_next;
  logic  skid_valid_next;
  logic  head_clk;
  logic  skid_clk;

  assign incoming.data = pix_in_data;
  assign incoming.word = index[INDEX_BITS-1:1];
  assign incoming.odd = index[0];
  assign incoming.sof = pix_in_sof;
  assign incoming.first = first;
  assign incoming.last = last;
  assign incoming.first_row = first_row;

  assign head_free = ~head_valid | output_room;
  assign head_load = head_free & (skid_valid | accept);
  // Load the skid whenever a beat may arrive while the head is held, so that its clock gate
  // enable comes from registers alone. A load without pix_in_valid leaves skid_valid low.
  assign skid_load = pix_in_ready & ~head_free;
  assign head_valid_next = ~head_free | skid_valid | accept;
  assign skid_valid_next = head_free ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      row_open <= 1'b0;
      pix_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      row_open <= row_open_next;
      pix_in_ready <= ~skid_valid_next & (enable | row_open_next);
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
      head <= skid_valid ? skid : incoming;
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
      skid <= incoming;
    end
  end

  // Advance enable
  logic drain;

  assign adv = output_room & (head_valid | drain);

  // Read word j as beat 2j of a history row enters the sequencer stage
  assign read_enable = output_room & head_valid & ~head.first_row & ~head.odd;
  assign read_address = head.word;

  // Sequencer stage and stage flags
  logic                   advance_clk;
  logic                   seq_valid;
  logic                   seq_sof;
  logic                   seq_last;
  logic [FLAG_STAGES-1:0] stage_valid;
  logic [FLAG_STAGES-1:0] stage_sof;
  logic [FLAG_STAGES-1:0] stage_last;
  logic [FLAG_STAGES-1:0] stage_odd;

  // A row open in the sequencer stage only advances with its next beat at
  // the head, so a sof there marks the last beat of a cut row.
  assign beat_row_end = seq_last | head.sof;

  xtc_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_sof <= 1'b0;
      seq_last <= 1'b0;
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_odd <= 1'b0;
      beat_first_row <= 1'b0;
      stage_valid <= '0;
      stage_sof <= '0;
      stage_last <= '0;
      stage_odd <= '0;
      collect_valid <= 1'b0;
      collect_sof <= 1'b0;
      collect_last <= 1'b0;
    end else begin
      seq_valid <= head_valid;
      seq_sof <= head.sof;
      seq_last <= head.last;
      beat_data <= head.data;
      beat_first <= head.first;
      beat_odd <= head.odd;
      beat_first_row <= head.first_row;
      stage_valid <= {stage_valid[FLAG_STAGES-2:0], seq_valid};
      stage_sof <= {stage_sof[FLAG_STAGES-2:0], seq_sof};
      stage_last <= {stage_last[FLAG_STAGES-2:0], beat_row_end};
      stage_odd <= {stage_odd[FLAG_STAGES-2:0], beat_odd};
      collect_valid <= stage_valid[FLAG_STAGES-1];
      collect_sof <= stage_sof[FLAG_STAGES-1];
      collect_last <= stage_last[FLAG_STAGES-1];
    end
  end

  assign tile_out_valid = stage_valid[FLAG_STAGES-1];
  assign tile_out_odd = stage_odd[FLAG_STAGES-1];
  assign tile_out_last = stage_last[FLAG_STAGES-1];

  // Drain while beats remain behind a row's last beat
  logic in_flight;
  logic busy_next;
  logic open_next;

  assign in_flight = seq_valid | (|stage_valid);
  assign busy_next = adv ? (head_valid | in_flight) : (in_flight | collect_valid);
  assign open_next = adv ? (head_valid & ~head.last) : (seq_valid & ~seq_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= busy_next & ~open_next;
    end
  end

  // Status levels for the configuration domain
  logic clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      row_error <= 1'b0;
      idle <= 1'b0;
    end else begin
      clear_seen <= row_error_clear;
      row_error <= row_error_event | (row_error & ~(row_error_clear & ~clear_seen));
      idle <= ~enable & ~row_open & ~head_valid & ~in_flight & ~collect_valid & ~output_busy & ~write_pending;
    end
  end

endmodule
