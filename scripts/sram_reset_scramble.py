#!/usr/bin/env python3
# Row memories scrambled in a core reset
import argparse
import fcntl
import hashlib
import json
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutant_sim import MODELS, top_ports  # noqa: E402
from mutant_top_reset import table_image  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHECK = "sram_reset_scramble"
CASE_CHECK = "test-sram-scramble"
SCENARIOS = ["assert", "middle", "release"]
CASE_SCENARIO = "history"
MEMORY = "u_row_sram.u_sram.i_SRAM_1P_behavioral_bm_bist"
TILES = 6
BUILD_SECONDS = 540
RUN_SECONDS = 300

# Both copies take the same inputs, and only copy B's row memories are overwritten. Copy A is
# the reference, so any output that differs comes from a memory word or output register that the
# scramble reached.
HARNESS = """// Row memories scrambled in a core reset, written by scripts/sram_reset_scramble.py
module sram_reset_scramble;
  import xtc_pkg::*;

  localparam real PERIOD_NS = 8.695;
  localparam real DRIVE_NS = 1.0;
  localparam real SETTLE_NS = 0.1;
  localparam int CHAIN_WORDS = TILES * LANES * LANE_WORDS;
  localparam int IMAGE_WRITES = CHAIN_WORDS / 2;
  localparam int AXI_TIMEOUT = 200;
  localparam int RESET_CYCLES = @RESET_CYCLES@;
  localparam int RESET_BEAT = 300;
  localparam int BEATS_INTO_RESET = 2;
  localparam int FRAME_ROWS = 3;
  localparam int LOOSE_ROWS = 2;
  localparam int FRAMES = 2;
  localparam int ROWS_AFTER_RESET = LOOSE_ROWS + FRAMES * FRAME_ROWS;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COEF = 12'h00C;

  // Shared inputs
@INPUTS@

  // Outputs of each copy
@OUTPUTS@

  xtc_top u_a (
@A_PORTS@
  );

  xtc_top u_b (
@B_PORTS@
  );

  // Clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // Run state
  string scramble_point;
  int unsigned seed;
  int with_reset;
  string image_file;
  logic [31:0] image[IMAGE_WRITES];
  logic [15:0] lateral_edge;
  int errors = 0;
  bit armed = 0;
  longint rows_start_cycle = -1;
  longint rows_end_cycle = -1;

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Output comparison
  longint clk_compares = 0;
  longint cfg_compares = 0;
  longint top_differences = 0;
  string first_difference = "none";

  function automatic void compare_outputs(string clock_name);
    bit differing = 0;
@COMPARE@
    if (differing) top_differences++;
  endfunction

  always @(negedge clk) begin
    clk_compares++;
    compare_outputs("clk");
  end

  // A falling edge of cfg_clk is a rising edge of clk. Sample 100 ps later, once both copies
  // have settled, since the values just before it are those of the last falling edge of clk.
  always @(negedge cfg_clk) begin
    #(SETTLE_NS);
    cfg_compares++;
    compare_outputs("cfg_clk");
  end

  // Scramble copy B's row memories
  bit [SRAM_WORDS-1:0] scrambled = '0;
  int scrambles = 0;
  longint scramble_cycle = -1;
  int scramble_edge = -1;
  int scramble_history = -1;

  // Words written and kept, the output register last
  logic [SRAM_DATA_BITS-1:0] written[TILES][SRAM_WORDS + 1];
  logic [SRAM_DATA_BITS-1:0] kept[TILES][SRAM_WORDS + 1];
  bit confirm_pending = 0;

  task automatic scramble_memories(input string why);
    for (int word = 0; word < SRAM_WORDS; word++) begin
@SCRAMBLE_WORDS@
    end

    // Overwrite the output registers too, as a corrupted read would
@SCRAMBLE_OUTPUTS@
    confirm_pending = 1;
    scrambled = '1;
    scrambles++;
    scramble_cycle = cycle;
    scramble_history = u_b.u_beat_sequencer.history;
    $display("cycle %0d: copy B's six row memories scrambled, %0d words and the output register each, %s, history %0d",
             cycle, SRAM_WORDS, why, scramble_history);
  endtask

  // Confirm that only copy B changed
  always @(negedge clk) begin
    if (confirm_pending) begin
      int mismatches;
      confirm_pending = 0;
      mismatches = 0;
      for (int word = 0; word < SRAM_WORDS; word++) begin
@CONFIRM_WORDS@
      end
@CONFIRM_OUTPUTS@
      if (mismatches > 0) error($sformatf("%0d memory words or output registers not as scrambled", mismatches));
      else $display("cycle %0d: scramble confirmed, copy B holds the new words and copy A its own", cycle);
    end
  end

  // Follow copy B's core reset edge by edge
  bit reset_seen = 0;
  bit reset_released = 0;
  int reset_edge = -1;
  longint reset_assert_cycle = -1;
  longint reset_release_cycle = -1;

  always @(posedge clk) begin
    #(SETTLE_NS);
    if (armed && !reset_released && !u_b.u_core_reset_sync.stage_second) begin
      if (!reset_seen) begin
        reset_seen = 1;
        reset_assert_cycle = cycle;
        $display("cycle %0d: core reset asserted in both copies, row memory access at this edge: %s", cycle,
                 last_access);
      end
      reset_edge++;
      if ((scramble_point == "assert" && reset_edge == 0)
          || (scramble_point == "middle" && reset_edge == RESET_CYCLES / 2)
          || (scramble_point == "release" && u_b.u_core_reset_sync.stage_first)) begin
        scramble_edge = reset_edge;
        scramble_memories($sformatf("core reset edge %0d", reset_edge));
      end
    end else if (reset_seen && !reset_released) begin
      reset_released = 1;
      reset_release_cycle = cycle;
      $display("cycle %0d: core reset released after %0d edges", cycle, reset_edge + 1);
    end
  end

  // Row memory accesses of copy B, the same pins on all six
  longint reads_in_reset = 0;
  longint reads_after_reset = 0;
  longint writes_after_reset = 0;
  longint reads_after_scramble = 0;
  longint stale_reads = 0;
  longint first_stale_cycle = -1;
  int first_stale_word = -1;

  string last_access = "none";

  always @(negedge clk) begin
    last_access = "none";
    if (u_b.g_tile[0].u_row_sram.u_sram.A_MEN) begin
      last_access = u_b.g_tile[0].u_row_sram.u_sram.A_WEN ? "write" : "read";
      last_access = $sformatf("%s word %0d", last_access, u_b.g_tile[0].u_row_sram.u_sram.A_ADDR);
    end
    if (u_b.g_tile[0].u_row_sram.u_sram.A_MEN && u_b.g_tile[0].u_row_sram.u_sram.A_REN) begin
      if (reset_seen && !reset_released) reads_in_reset++;
      if (reset_released) reads_after_reset++;
      if (scrambles > 0) reads_after_scramble++;
      if (scrambled[u_b.g_tile[0].u_row_sram.u_sram.A_ADDR]) begin
        stale_reads++;
        if (stale_reads == 1) begin
          first_stale_cycle = cycle;
          first_stale_word = u_b.g_tile[0].u_row_sram.u_sram.A_ADDR;
          $display("cycle %0d: copy B reads word %0d, scrambled and not written since", cycle, first_stale_word);
        end
      end
    end
    if (u_b.g_tile[0].u_row_sram.u_sram.A_MEN && u_b.g_tile[0].u_row_sram.u_sram.A_WEN) begin
      if (reset_released) writes_after_reset++;
      scrambled[u_b.g_tile[0].u_row_sram.u_sram.A_ADDR] = 0;
    end
  end

  // Output beats of copy A
  longint out_beats = 0;
  longint out_sof = 0;
  longint out_eol = 0;

  always @(negedge clk) begin
    if (a_pix_out_valid && pix_out_ready) begin
      out_beats++;
      if (a_pix_out_sof) out_sof++;
      if (a_pix_out_eol) out_eol++;
    end
  end

  // Configuration port
  task automatic before_cfg_edge();
    do @(negedge clk); while (cfg_clk);
  endtask

  task automatic after_cfg_edge();
    @(posedge cfg_clk);
    #(DRIVE_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    int waited;
    bit accepted;
    after_cfg_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    response = 2'b00;
    answered = 0;
    waited = 0;
    accepted = 0;
    while (!accepted) begin
      before_cfg_edge();
      accepted = a_axi_awready && a_axi_wready;
      after_cfg_edge();
      waited++;
      if (!accepted && waited > AXI_TIMEOUT) break;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    waited = 0;
    while (accepted) begin
      before_cfg_edge();
      if (a_axi_bvalid) begin
        response = a_axi_bresp;
        answered = 1;
        after_cfg_edge();
        break;
      end
      after_cfg_edge();
      waited++;
      if (waited > AXI_TIMEOUT) break;
    end
    axi_bready = 0;
    if (!answered) error($sformatf("write to 'h%03h not answered", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    bit accepted;
    bit answered;
    after_cfg_edge();
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    data = '0;
    answered = 0;
    waited = 0;
    accepted = 0;
    while (!accepted) begin
      before_cfg_edge();
      accepted = a_axi_arready;
      after_cfg_edge();
      waited++;
      if (!accepted && waited > AXI_TIMEOUT) break;
    end
    axi_arvalid = 0;
    waited = 0;
    while (accepted) begin
      before_cfg_edge();
      if (a_axi_rvalid) begin
        data = a_axi_rdata;
        answered = a_axi_rresp == 2'b00;
        after_cfg_edge();
        break;
      end
      after_cfg_edge();
      waited++;
      if (waited > AXI_TIMEOUT) break;
    end
    axi_rready = 0;
    if (!answered) error($sformatf("read of 'h%03h not answered OKAY", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, response, answered);
    if (answered && response !== 2'b00) error($sformatf("write of 'h%08h to 'h%03h answered %0d", data, address, response));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 100 && !status[0]; poll++) axi_read(ADDR_STATUS, status);
    if (!status[0]) error({"STATUS.IDLE never set ", what});
  endtask

  task automatic set_enable(input bit on);
    write_register(ADDR_CTRL, {31'd0, on});
    repeat (4) after_cfg_edge();
  endtask

  task automatic load_tables(input string what);
    logic [1:0] response;
    bit answered;
    int refused;
    refused = 0;
    for (int index = 0; index < IMAGE_WRITES; index++) begin
      axi_write(ADDR_COEF, image[index], response, answered);
      if (!answered || response !== 2'b00) refused++;
    end
    if (refused > 0) error($sformatf("%0d COEF_DATA writes of the %s tables not answered OKAY", refused, what));
    if (u_a.g_tile[0].u_tile.zero_swing_lat[2] !== lateral_edge
        || u_b.g_tile[0].u_tile.zero_swing_lat[2] !== lateral_edge) begin
      error($sformatf("%s tables: tile 0 lane 2 edge term 'h%04h, image gives 'h%04h", what,
                      u_a.g_tile[0].u_tile.zero_swing_lat[2], lateral_edge));
    end
    $display("cycle %0d: %s tables loaded, %0d COEF_DATA writes, %0d refused", cycle, what, IMAGE_WRITES, refused);
  endtask

  // Pixel port
  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int index = 0; index < BEAT_BITS; index += PIXEL_BITS) value[index +: PIXEL_BITS] = PIXEL_BITS'($urandom);
    return value;
  endfunction

  task automatic send_beat(input logic [BEAT_BITS-1:0] data, input bit sof, input bit eol);
    int waited;
    pix_in_data = data;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_valid = 1;
    waited = 0;
    forever begin
      @(negedge clk);
      if (a_pix_in_ready) break;
      waited++;
      if (waited > 1000) begin
        error("beat not accepted in 1000 cycles");
        break;
      end
      @(posedge clk);
      #(DRIVE_NS);
    end
    @(posedge clk);
    #(DRIVE_NS);
    pix_in_valid = 0;
  endtask

  task automatic send_row(input bit sof, input int first_index, input int beats, input string what);
    for (int index = first_index; index < first_index + beats; index++)
      send_beat(random_beat(), sof && index == 0, index == ROW_BEATS - 1);
    $display("cycle %0d: %s sent, %0d beats, history %0d", cycle, what, beats, u_a.u_beat_sequencer.history);
  endtask

  initial begin
    if (!$value$plusargs("scramble=%s", scramble_point)) $fatal(1, "no +scramble");
    if (!$value$plusargs("reset=%d", with_reset)) with_reset = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("image=%s", image_file)) $fatal(1, "no +image");
    if (!$value$plusargs("lateral_edge=%h", lateral_edge)) $fatal(1, "no +lateral_edge");
    $readmemh(image_file, image);
    void'($urandom(seed));
    pix_out_ready = 1;

    // Bring up both domains
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (16) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (8) @(posedge clk);
    wait_idle("after bring-up");
    load_tables("first");
    set_enable(1);

    // Write and read the memories in a frame
    @(posedge clk);
    #(DRIVE_NS);
    send_row(1, 0, ROW_BEATS, "frame 0 row 0");
    send_row(0, 0, ROW_BEATS, "frame 0 row 1");
    if (scramble_point == "history") scramble_memories("between rows 1 and 2 of frame 0");
    send_row(0, 0, ROW_BEATS, "frame 0 row 2");

    // Reset the core in the middle of row 3 while beats still arrive
    send_row(0, 0, RESET_BEAT, "first part of frame 0 row 3");
    if (with_reset) begin
      armed = 1;
      rst_n = 0;
      $display("cycle %0d: rst_n asserted for %0d cycles at beat %0d of a row, cfg_rst_n held high", cycle,
               RESET_CYCLES, RESET_BEAT);
      for (int index = 0; index < BEATS_INTO_RESET; index++) send_beat(random_beat(), 0, 0);
      repeat (RESET_CYCLES - BEATS_INTO_RESET) @(posedge clk);
      #(DRIVE_NS);
      rst_n = 1;
      repeat (4) @(posedge clk);
      if (!reset_seen || !reset_released) error("the core reset was not seen in copy B");
      else if (reset_release_cycle - reset_assert_cycle < RESET_CYCLES) begin
        error($sformatf("the core reset lasted %0d cycles", reset_release_cycle - reset_assert_cycle));
      end
      if (scramble_point != "history" && scrambles == 0) error("no scramble in the core reset");
    end else begin
      send_row(0, RESET_BEAT, ROW_BEATS - RESET_BEAT, "rest of frame 0 row 3");
    end

    // Reload the tables
    set_enable(0);
    wait_idle("after the core reset");
    load_tables("reloaded");
    set_enable(1);

    // Rows without a frame start, then two frames, back to back
    @(posedge clk);
    #(DRIVE_NS);
    out_beats = 0;
    out_sof = 0;
    out_eol = 0;
    rows_start_cycle = cycle;
    $display("cycle %0d: %0d rows without pix_in_sof and %0d frames of %0d rows start", cycle, LOOSE_ROWS, FRAMES,
             FRAME_ROWS);
    for (int row = 0; row < LOOSE_ROWS; row++) send_row(0, 0, ROW_BEATS, $sformatf("row %0d without pix_in_sof", row));
    for (int frame = 1; frame <= FRAMES; frame++) begin
      for (int row = 0; row < FRAME_ROWS; row++) send_row(row == 0, 0, ROW_BEATS, $sformatf("frame %0d row %0d", frame, row));
    end
    rows_end_cycle = cycle;

    // Drain the pipeline
    for (int wait_cycles = 0; wait_cycles < 100 && out_beats < ROWS_AFTER_RESET * ROW_BEATS; wait_cycles++)
      @(posedge clk);
    repeat (32) @(posedge clk);
    if (rows_end_cycle - rows_start_cycle != ROWS_AFTER_RESET * ROW_BEATS) begin
      error($sformatf("rows took %0d cycles to send, %0d expected", rows_end_cycle - rows_start_cycle,
                      ROWS_AFTER_RESET * ROW_BEATS));
    end
    if (out_beats != ROWS_AFTER_RESET * ROW_BEATS || out_sof != FRAMES || out_eol != ROWS_AFTER_RESET) begin
      error($sformatf("%0d output beats, %0d with sof, %0d with eol", out_beats, out_sof, out_eol));
    end
    $display("cycle %0d: %0d output beats, %0d with sof, %0d with eol; copy B made %0d reads and %0d writes after the core reset, %0d reads after the scramble",
             cycle, out_beats, out_sof, out_eol, reads_after_reset, writes_after_reset, reads_after_scramble);
    $display("SRAM_SCRAMBLE errors %0d scrambles %0d scramble_cycle %0d scramble_edge %0d scramble_history %0d reset_seen %0d reset_assert_cycle %0d reset_release_cycle %0d reads_in_reset %0d reads_after_reset %0d writes_after_reset %0d reads_after_scramble %0d stale_reads %0d first_stale_cycle %0d first_stale_word %0d clk_compares %0d cfg_compares %0d top_differences %0d out_beats %0d cycles %0d first %s",
             errors, scrambles, scramble_cycle, scramble_edge, scramble_history, reset_seen, reset_assert_cycle,
             reset_release_cycle, reads_in_reset, reads_after_reset, writes_after_reset, reads_after_scramble,
             stale_reads, first_stale_cycle, first_stale_word, clk_compares, cfg_compares, top_differences, out_beats,
             cycle, first_difference);
    $finish;
  end

endmodule
"""


def harness(ports, reset_cycles):
    def declared(width, name):
        return f"  logic {width + ' ' if width else ''}{name}"

    inputs = [declared(width, name) + " = '0;" for direction, width, name in ports if direction == "input"]
    outputs = []
    for direction, width, name in ports:
        if direction == "output":
            outputs += [declared(width, f"a_{name}") + ";", declared(width, f"b_{name}") + ";"]

    def connected(copy):
        return ",\n".join(f"    .{name}({copy + '_' if direction == 'output' else ''}{name})"
                          for direction, _, name in ports)

    compare = []
    for direction, _, name in ports:
        if direction != "output":
            continue
        compare += [
            f"    if (b_{name} !== a_{name}) begin",
            "      if (top_differences == 0 && !differing) begin",
            f"        first_difference = $sformatf(\"{name} A 'h%0h B 'h%0h at the falling edge of %s in clk cycle %0d (%0.3f ns)\",",
            f"                                     a_{name}, b_{name}, clock_name, cycle, $realtime);",
            "      end",
            "      differing = 1;",
            "    end",
        ]
    words, registers, confirm_words, confirm_registers = [], [], [], []
    for tile in range(TILES):
        memory_a = f"u_a.g_tile[{tile}].{MEMORY}"
        memory_b = f"u_b.g_tile[{tile}].{MEMORY}"
        words += [f"      written[{tile}][word] = {{$urandom, $urandom}};",
                  f"      kept[{tile}][word] = {memory_a}.memory[word];",
                  f"      {memory_b}.memory[word] <= written[{tile}][word];"]
        registers += [f"    written[{tile}][SRAM_WORDS] = {{$urandom, $urandom}};",
                      f"    kept[{tile}][SRAM_WORDS] = {memory_a}.dr_r;",
                      f"    {memory_b}.dr_r <= written[{tile}][SRAM_WORDS];"]
        confirm_words.append(f"        if ({memory_b}.memory[word] !== written[{tile}][word] "
                             f"|| {memory_a}.memory[word] !== kept[{tile}][word]) mismatches++;")
        confirm_registers.append(f"      if ({memory_b}.dr_r !== written[{tile}][SRAM_WORDS] "
                                 f"|| {memory_a}.dr_r !== kept[{tile}][SRAM_WORDS]) mismatches++;")
    text = HARNESS.replace("@INPUTS@", "\n".join(inputs)).replace("@OUTPUTS@", "\n".join(outputs))
    text = text.replace("@A_PORTS@", connected("a")).replace("@B_PORTS@", connected("b"))
    text = text.replace("@COMPARE@", "\n".join(compare)).replace("@SCRAMBLE_WORDS@", "\n".join(words))
    text = text.replace("@SCRAMBLE_OUTPUTS@", "\n".join(registers))
    text = text.replace("@CONFIRM_WORDS@", "\n".join(confirm_words))
    text = text.replace("@CONFIRM_OUTPUTS@", "\n".join(confirm_registers))
    return text.replace("@RESET_CYCLES@", str(reset_cycles))


def build(folder, reset_cycles, jobs):
    """Return (binary, None) or (None, why)."""
    if shutil.which("verilator") is None:
        return None, "verilator is not on PATH"
    missing = [path for path in MODELS if not Path(path).is_file()]
    if missing:
        return None, f"missing model files: {', '.join(missing)}"
    top = json.loads((ROOT / "designs/xtc_top.json").read_text())
    sources = [str(ROOT / path) for path in top["files"]]
    ports = top_ports((ROOT / "rtl/xtc_top.sv").read_text())
    text = harness(ports, reset_cycles)
    files = MODELS + sources + [str(folder / "harness.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--threads", "1", "-j", str(jobs), "--Mdir", str(folder / "obj"), "--top-module",
               "sram_reset_scramble", "-o", "run", *files]

    # Hold the folder while building, since the check and its case share one build
    with open(folder / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)

        # Reuse a build of the same command and sources
        digest = hashlib.sha256(" ".join(command).encode())
        digest.update(text.encode())
        for path in files[:-1]:
            digest.update(Path(path).read_bytes())
        stamp = folder / "build.stamp"
        binary = folder / "obj/run"
        if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
            print(f"[{CHECK}] build up to date in {folder / 'obj'}", flush=True)
            return binary, None
        stamp.unlink(missing_ok=True)
        (folder / "harness.sv").write_text(text)
        print(f"[{CHECK}] building two copies of xtc_top with verilator -j {jobs} --threads 1", flush=True)
        start = time.monotonic()
        with open(folder / "build.log", "w") as log:
            try:
                result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=BUILD_SECONDS)
            except subprocess.TimeoutExpired:
                return None, f"the build timed out after {BUILD_SECONDS} s, see {folder / 'build.log'}"
        if result.returncode or not binary.exists():
            return None, f"the build failed, see {folder / 'build.log'}"
        stamp.write_text(digest.hexdigest())
        print(f"[{CHECK}] built in {time.monotonic() - start:.0f} s", flush=True)
        return binary, None


def run_scenario(binary, folder, scenario, with_reset, seed, image_file, lateral_edge):
    label = f"{CHECK} {scenario}"
    arguments = [str(binary), f"+scramble={scenario}", f"+reset={int(with_reset)}", f"+seed={seed}",
                 f"+image={image_file}", f"+lateral_edge={lateral_edge:04x}"]
    print(f"[{label}] running {' '.join(arguments)}", flush=True)
    start = time.monotonic()
    try:
        process = subprocess.Popen(arguments, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as problem:
        return {"ran": False, "scenario": scenario, "why": f"{scenario} could not start: {problem}"}
    killed = threading.Event()

    def stop():
        killed.set()
        process.kill()

    timer = threading.Timer(RUN_SECONDS, stop)
    timer.start()
    lines = []
    with open(folder / f"{scenario}.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if not line.startswith("SRAM_SCRAMBLE"):
                print(f"[{label}] {line.rstrip()}", flush=True)
    process.wait()
    timer.cancel()
    seconds = time.monotonic() - start
    summary = next((line for line in lines if line.startswith("SRAM_SCRAMBLE ")), None)
    if killed.is_set():
        return {"ran": False, "scenario": scenario, "why": f"{scenario} timed out after {RUN_SECONDS} s"}
    if summary is None or process.returncode:
        return {"ran": False, "scenario": scenario,
                "why": f"{scenario} ended with status {process.returncode} and {'a' if summary else 'no'} summary, "
                       f"see {folder / (scenario + '.log')}"}
    head, first = summary[len("SRAM_SCRAMBLE "):].split(" first ", 1)
    words = head.split()
    result = {key: int(value) for key, value in zip(words[0::2], words[1::2])}
    result.update(ran=True, first=first, seconds=seconds, scenario=scenario)
    print(f"[{label}] {seconds:.1f} s: {result['clk_compares']} clk and {result['cfg_compares']} cfg_clk falling edges "
          f"compared, top outputs differ in {result['top_differences']}; copy B made {result['reads_after_reset']} "
          f"reads and {result['writes_after_reset']} writes after the core reset, {result['reads_in_reset']} in it, "
          f"{result['reads_after_scramble']} reads after the scramble, {result['stale_reads']} of scrambled words",
          flush=True)
    return result


def placement(result, reset_cycles):
    """Why the scramble is not where the scenario puts it, or None."""
    scenario = result["scenario"]
    if result["scrambles"] != 1:
        return f"{result['scrambles']} scrambles instead of one"
    if scenario == CASE_SCENARIO:
        if result["reset_seen"]:
            return "a core reset came in the run"
        if result["scramble_history"] != 1:
            return "history was not valid at the scramble"
        return None
    if not result["reset_seen"] or result["reset_release_cycle"] < 0:
        return "no core reset was seen"
    edges = result["reset_release_cycle"] - result["reset_assert_cycle"]
    if edges < reset_cycles:
        return f"the core reset lasted {edges} edges"
    wanted = {"assert": 0, "middle": reset_cycles // 2, "release": edges - 1}[scenario]
    if result["scramble_edge"] != wanted:
        return f"scrambled at core reset edge {result['scramble_edge']} of {edges}, not {wanted}"
    if result["reads_after_reset"] == 0:
        return "copy B made no SRAM read after the core reset"
    return None


def judge(results, reset_cycles, seed, image_file):
    """Return (verdict line, kind) with kind pass, differ, stale, invalid or error."""
    for result in results:
        if not result["ran"]:
            return f"FAIL {CHECK}: could not run: {result['why']}", "error"
    for result in results:
        if result["errors"]:
            return f"FAIL {CHECK}: {result['scenario']}: {result['errors']} stimulus errors, see the log", "error"
    for result in results:
        if result["top_differences"]:
            return (f"FAIL {CHECK}: {result['scenario']}: top output {result['first']}; "
                    f"{result['top_differences']} compared edges differ; copy B scrambled in clk cycle "
                    f"{result['scramble_cycle']}, first read of a scrambled word in cycle "
                    f"{result['first_stale_cycle']} (word {result['first_stale_word']}); tables {image_file}, "
                    f"seed {seed}"), "differ"
    for result in results:
        if result["stale_reads"]:
            return (f"FAIL {CHECK}: {result['scenario']}: no top output differed, but copy B read "
                    f"{result['stale_reads']} scrambled words before writing them, first word "
                    f"{result['first_stale_word']} in clk cycle {result['first_stale_cycle']}"), "stale"
    for result in results:
        why = placement(result, reset_cycles)
        if why:
            return f"FAIL {CHECK}: {result['scenario']}: not a valid test, {why}", "invalid"
    counts = "; ".join(f"{result['scenario']}: {result['clk_compares'] + result['cfg_compares']} edges compared "
                       f"({result['clk_compares']} clk, {result['cfg_compares']} cfg_clk), "
                       f"{result['reads_after_reset']} SRAM reads and {result['writes_after_reset']} writes after "
                       f"the core reset, 0 of scrambled words"
                       for result in results)
    edges = sum(result["clk_compares"] + result["cfg_compares"] for result in results)
    reads = sum(result["reads_after_reset"] for result in results)
    places = ", ".join(f"{result['scramble_edge']} ({result['scenario']})" for result in results)
    length = results[0]["reset_release_cycle"] - results[0]["reset_assert_cycle"]
    return (f"PASS {CHECK}: no top output differed with copy B's row memories scrambled at core reset edge "
            f"{places} of {length}; {edges} edges compared, {reads} SRAM reads after the reset in all; "
            f"{counts}"), "pass"


def main():
    parser = argparse.ArgumentParser(description="Scramble one copy's row memories in a core reset and compare two "
                                                 "copies of xtc_top")
    parser.add_argument("--out", default=str(ROOT / "build/sram_scramble"))
    parser.add_argument("--scenario", choices=[*SCENARIOS, "all"], default="all")
    parser.add_argument("--case", action="store_true",
                        help="scramble between two rows of a frame instead, and pass only if the check fails")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    if options.reset_cycles < 8:
        parser.error("rst_n must be held for at least 8 cycles")
    if not 1 <= options.jobs <= 4:
        parser.error("--jobs runs 1 to 4 compile jobs")

    out = Path(options.out).resolve()
    folder = out / ("case" if options.case else "reset")
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Write the tables
    _, writes, notes = table_image(options.seed)
    image_file = folder / "image.hex"
    image_file.write_text("".join(f"{word:08x}\n" for word in writes))
    lateral_edge = notes["tile 0 lane 2 lateral base[4]"]
    print(f"[{CHECK}] tables: {len(writes)} COEF_DATA words from seed {options.seed} in {image_file}", flush=True)

    binary, why = build(out, options.reset_cycles, options.jobs)
    if binary is None:
        print(f"FAIL {CASE_CHECK if options.case else CHECK}: {why}")
        sys.exit(2)

    if options.case:
        scenarios = [CASE_SCENARIO]
    else:
        scenarios = SCENARIOS if options.scenario == "all" else [options.scenario]
    results = [run_scenario(binary, folder, scenario, not options.case, options.seed, image_file, lateral_edge)
               for scenario in scenarios]
    verdict, kind = judge(results, options.reset_cycles, options.seed, image_file)
    print(f"[{CHECK}] {time.monotonic() - start:.0f} s in all", flush=True)
    print(verdict, flush=True)
    if not options.case:
        sys.exit({"pass": 0, "error": 2}.get(kind, 1))

    # The case holds only if the check failed on a top output
    result = results[0]
    if kind == "differ" and not placement(result, options.reset_cycles) and result["stale_reads"]:
        print(f"PASS {CASE_CHECK}: the check failed on SRAM contents scrambled with history valid (scrambled in clk "
              f"cycle {result['scramble_cycle']} between rows 1 and 2 of frame 0, {result['stale_reads']} reads of "
              f"scrambled words, {result['top_differences']} of {result['clk_compares'] + result['cfg_compares']} "
              f"compared edges differ)")
        sys.exit(0)
    print(f"FAIL {CASE_CHECK}: the check did not fail on a top output with SRAM contents scrambled with history "
          f"valid ({kind})")
    sys.exit(1)


if __name__ == "__main__":
    main()
