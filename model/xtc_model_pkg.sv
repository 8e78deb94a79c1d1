// Pollux-XTC reference model
package xtc_model_pkg;

  import xtc_pkg::*;

  localparam int LANE_COUNT = TILES * LANES;
  localparam int CHAIN_WORDS = LANE_COUNT * LANE_WORDS;
  localparam int CODE_MAX = (1 << CODE_BITS) - 1;
  localparam int GAIN_MAX = 4095;

  // one predicted output beat
  typedef struct {
    logic [BEAT_BITS-1:0] data;
    bit sof;
    bit eol;
    int row;
    int index;
    longint tag;
  } beat_t;

  // decoded tables of one lane
  typedef struct {
    int vertical_base[SEGMENTS];
    int lateral_base[SEGMENTS];
    int vertical_slope[SEGMENTS];
    int lateral_slope[SEGMENTS];
    int gain_base[SEGMENTS];
    int gain_slope[SEGMENTS];
  } lane_table_t;

  // per-lane terms of an accepted beat
  typedef struct {
    logic [BEAT_BITS-1:0] code;
    bit sof;
    int index;
    longint tag;
    int vertical[LANE_COUNT];
    int lateral[LANE_COUNT];
    int gain[LANE_COUNT];
    int west_of_first;
  } held_t;

  function automatic int sign_extend(logic [31:0] value, int width);
    int shift;
    shift = 32 - width;
    return int'(value << shift) >>> shift;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // swing table, d from -1024 to 1023
  function automatic int pwl_swing(int base[SEGMENTS], int slope[SEGMENTS], int swing);
    int position;
    int segment;
    int offset;
    int term;
    position = swing + 1024;
    segment = position >> SWING_OFFSET_BITS;
    offset = position & ((1 << SWING_OFFSET_BITS) - 1);
    term = base[segment] + ((slope[segment] * offset + 8) >>> 4);
    return saturate(term, -32768, 32767);
  endfunction

  // gain table, c from 0 to 1023
  function automatic int pwl_gain(int base[SEGMENTS], int slope[SEGMENTS], int code);
    int segment;
    int offset;
    int term;
    segment = code >> GAIN_OFFSET_BITS;
    offset = code & ((1 << GAIN_OFFSET_BITS) - 1);
    term = base[segment] + ((slope[segment] * offset + 2) >>> 2);
    return saturate(term, 0, GAIN_MAX);
  endfunction

  // error and output code of one lane
  function automatic int compensate(int code, int sum, int gain);
    longint product;
    longint error;
    longint result;
    product = longint'(sum) * longint'(gain);
    error = (product + 512) >>> 10;
    result = longint'(code) + ((error + 32) >>> 6);
    if (result < 0) return 0;
    if (result > CODE_MAX) return CODE_MAX;
    return int'(result);
  endfunction

  class xtc_model;

    logic [COEF_WIDTH-1:0] chain[CHAIN_WORDS];
    logic [31:0] readback;
    lane_table_t tables[LANE_COUNT];
    bit tables_stale;

    bit history_valid;
    bit row_error;
    bit row_open;
    bit row_first;
    int index;
    int row_count;
    logic [BEAT_BITS-1:0] history[ROW_BEATS];
    logic [BEAT_BITS-1:0] current[ROW_BEATS];

    bit held_valid;
    held_t held;
    beat_t expected[$];

    function new();
      reset_core();
    endfunction

    // core reset: tables, read-back, history, row and beats in flight
    function void reset_core();
      foreach (chain[i]) chain[i] = '0;
      readback = '0;
      tables_stale = 1;
      history_valid = 0;
      row_error = 0;
      row_open = 0;
      row_first = 1;
      index = 0;
      held_valid = 0;
      expected.delete();
    endfunction

    // coefficient chain
    function void shift_word(logic [COEF_WIDTH-1:0] word, output logic [COEF_WIDTH-1:0] leaving);
      leaving = chain[CHAIN_WORDS-1];
      for (int i = CHAIN_WORDS - 1; i > 0; i--) chain[i] = chain[i-1];
      chain[0] = word;
      tables_stale = 1;
    endfunction

    function logic [31:0] coef_write(logic [31:0] data);
      logic [COEF_WIDTH-1:0] first;
      logic [COEF_WIDTH-1:0] second;
      shift_word(data[15:0], first);
      shift_word(data[31:16], second);
      readback = {second, first};
      return readback;
    endfunction

    function logic [31:0] image_field(int lane_index, int position, int width);
      logic [31:0] value;
      int bit_index;
      value = '0;
      for (int b = 0; b < width; b++) begin
        bit_index = position + b;
        value[b] = chain[lane_index * LANE_WORDS + bit_index / COEF_WIDTH][bit_index % COEF_WIDTH];
      end
      return value;
    endfunction

    function void decode_tables();
      for (int l = 0; l < LANE_COUNT; l++) begin
        for (int k = 0; k < SEGMENTS; k++) begin
          tables[l].vertical_base[k] = sign_extend(image_field(l, 16 * k, 16), 16);
          tables[l].lateral_base[k] = sign_extend(image_field(l, 16 * SEGMENTS + 16 * k, 16), 16);
          tables[l].vertical_slope[k] = sign_extend(image_field(l, 32 * SEGMENTS + 12 * k, 12), 12);
          tables[l].lateral_slope[k] = sign_extend(image_field(l, 44 * SEGMENTS + 12 * k, 12), 12);
          tables[l].gain_base[k] = int'(image_field(l, 56 * SEGMENTS + 12 * k, 12));
          tables[l].gain_slope[k] = sign_extend(image_field(l, 68 * SEGMENTS + 8 * k, 8), 8);
        end
      end
      tables_stale = 0;
    endfunction

    // edge values from the tile's own tables
    function int west_edge();
      return tables[0 * LANES + 2].lateral_base[SEGMENTS / 2];
    endfunction

    function int east_edge();
      return tables[(TILES - 1) * LANES + 0].lateral_base[SEGMENTS / 2];
    endfunction

    // rows and frames
    function void end_row(int length);
      for (int i = 0; i < length; i++) history[i] = current[i];
      if (length != ROW_BEATS) begin
        row_error = 1;
        history_valid = 0;
      end
      row_open = 0;
      index = 0;
      row_count++;
    endfunction

    function void finish_held(int east_term, bit last);
      beat_t beat;
      int lane_index;
      int code;
      int sum;
      int west;
      int east;
      beat.data = '0;
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < LANES; k++) begin
          lane_index = t * LANES + k;
          code = int'(held.code[t * PIXEL_BITS + k * CODE_BITS +: CODE_BITS]);
          if (lane_index == 0) west = held.west_of_first;
          else west = held.lateral[lane_index - 1];
          if (lane_index == LANE_COUNT - 1) east = east_term;
          else east = held.lateral[lane_index + 1];
          sum = held.vertical[lane_index] + west + east;
          beat.data[t * PIXEL_BITS + k * CODE_BITS +: CODE_BITS] =
            CODE_BITS'(compensate(code, sum, held.gain[lane_index]));
        end
      end
      beat.sof = held.sof;
      beat.eol = last;
      beat.row = row_count;
      beat.index = held.index;
      beat.tag = held.tag;
      current[held.index] = beat.data;
      expected.push_back(beat);
      held_valid = 0;
    endfunction

    // one accepted input beat; returns 1 when the beat ends its row
    function bit accept(logic [BEAT_BITS-1:0] code, bit sof, bit eol, longint tag);
      held_t beat;
      int lane_index;
      int value;
      int previous;
      int swing;
      if (tables_stale) decode_tables();

      // close a row that a new frame cuts
      if (sof && row_open) begin
        finish_held(east_edge(), 1);
        end_row(index);
      end

      // open a row
      if (!row_open) begin
        row_open = 1;
        index = 0;
        row_first = sof || !history_valid;
        if (sof) history_valid = 1;
      end

      // lane terms
      beat.code = code;
      beat.sof = sof;
      beat.index = index;
      beat.tag = tag;
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < LANES; k++) begin
          lane_index = t * LANES + k;
          value = int'(code[t * PIXEL_BITS + k * CODE_BITS +: CODE_BITS]);
          previous = int'(history[index][t * PIXEL_BITS + k * CODE_BITS +: CODE_BITS]);
          swing = row_first ? 0 : value - previous;
          beat.vertical[lane_index] = pwl_swing(tables[lane_index].vertical_base,
                                                tables[lane_index].vertical_slope, swing);
          beat.lateral[lane_index] = pwl_swing(tables[lane_index].lateral_base,
                                               tables[lane_index].lateral_slope, swing);
          beat.gain[lane_index] = pwl_gain(tables[lane_index].gain_base,
                                           tables[lane_index].gain_slope, value);
        end
      end

      // finish the previous beat of the row with this beat's lane 0 term
      if (index == 0) beat.west_of_first = west_edge();
      else beat.west_of_first = held.lateral[LANE_COUNT - 1];
      if (held_valid) finish_held(beat.lateral[0], 0);
      held = beat;
      held_valid = 1;

      // close the row at eol or at its last beat
      if (eol || index == ROW_BEATS - 1) begin
        finish_held(east_edge(), 1);
        end_row(index + 1);
        return 1;
      end
      index++;
      return 0;
    endfunction

    function int pending();
      return expected.size() + (held_valid ? 1 : 0);
    endfunction

  endclass

endpackage
