#!/usr/bin/env python3
# Core reset at a row start, mutated tile beside the released top
import argparse
import hashlib
import json
import random
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_rtl  # noqa: E402
from mutant_sim import MODELS, top_ports  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHECK = "mutant3_top_reset"
MUTANTS = {
    "mutant3": {"path": "g_tile[0].u_tile", "register": "west_edge_stage", "change": "no-reset"},
    "mutant32": {"path": "g_tile[0].u_tile.g_lane[1].u_lane.u_vertical", "register": "offset_s2",
                 "change": "stuck0:5"},
}
SCENARIOS = {"code_s0": 0, "code_s1": 1}
BUILD_SECONDS = 540
RUN_SECONDS = 300

# Both tops take the same inputs. The row stops once its first beat sits in code_s0 or code_s1 of
# tile 0, so that no advance comes near the reset and the beat is still there when it acts.
HARNESS = """// Core reset at a row start, written by scripts/mutant_top_reset.py
module mutant_top_reset;
  import xtc_pkg::*;

  localparam real PERIOD_NS = 8.695;
  localparam real DRIVE_NS = 1.0;
  localparam int CHAIN_WORDS = TILES * LANES * LANE_WORDS;
  localparam int IMAGE_WRITES = CHAIN_WORDS / 2;
  localparam int AXI_TIMEOUT = 200;
  localparam int RESET_CYCLES = @RESET_CYCLES@;
  localparam int ROWS_AFTER_RESET = 2;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COEF = 12'h00C;

  // Shared inputs
@INPUTS@

  // Outputs of each top
@OUTPUTS@

  xtc_top u_clean (
@CLEAN_PORTS@
  );

  xtc_top_mutant u_mutant (
@MUTANT_PORTS@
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
  int stage;
  int unsigned seed;
  string image_file;
  logic [31:0] image[IMAGE_WRITES];
  logic [15:0] lateral_edge;
  int errors = 0;
  bit armed = 0;
  bit position_checked = 0;
  bit position_ok = 0;
  bit reset_acted = 0;
  longint reset_cycle = -1;
  longint reset_acted_cycle = -1;
  int core_reset_cycles = 0;
  longint rows_start_cycle = -1;
  longint rows_end_cycle = -1;
  logic [BEAT_BITS-1:0] first_beat;
  logic [PIXEL_BITS-1:0] held;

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

  // A falling edge of cfg_clk is a rising edge of clk. Sample 100 ps later, once both tops have
  // settled, since the values just before it are those of the last falling edge of clk.
  always @(negedge cfg_clk) begin
    #0.1;
    cfg_compares++;
    compare_outputs("cfg_clk");
  end

  // Mutated register and tile 0
  longint register_differences = 0;
  longint tile_code_differences = 0;
  longint advance_code_differences = 0;
  longint used_code_differences = 0;
  longint out_beats = 0;
  longint out_sof = 0;
  longint out_eol = 0;

  longint collect_differences = 0;
  longint advances_after_reset = 0;

  always @(negedge clk) begin
    if (u_mutant.@REGISTER@ !== u_clean.@REGISTER@) register_differences++;
    if (u_mutant.g_tile[0].u_tile.comp_code !== u_clean.g_tile[0].u_tile.comp_code) begin
      tile_code_differences++;
      if (tile_code_differences <= 4) begin
        $display("cycle %0d: tile 0 comp_code released 'h%08h mutant 'h%08h, %0d advances after the core reset, adv %0d, tile_out_valid %0d",
                 cycle, u_clean.g_tile[0].u_tile.comp_code, u_mutant.g_tile[0].u_tile.comp_code, advances_after_reset,
                 u_clean.adv, u_clean.tile_out_valid);
      end
      if (u_clean.adv) begin
        advance_code_differences++;
        if (u_clean.tile_out_valid) used_code_differences++;
      end
    end
    if (u_mutant.u_feeder.g_slice[0].collect !== u_clean.u_feeder.g_slice[0].collect) begin
      collect_differences++;
      if (collect_differences <= 4) begin
        $display("cycle %0d: feeder collect of tile 0 differs, collect_valid %0d, adv %0d", cycle,
                 u_clean.collect_valid, u_clean.adv);
      end
    end
    if (reset_acted && u_clean.adv) advances_after_reset++;
    if (clean_pix_out_valid && pix_out_ready) begin
      out_beats++;
      if (clean_pix_out_sof) out_sof++;
      if (clean_pix_out_eol) out_eol++;
    end
  end

  // Check the first beat where the core reset acts
  always @(negedge clk) begin
    if (armed && !position_checked && u_clean.core_rst_n && !u_clean.u_core_reset_sync.stage_first) begin
      position_checked = 1;
      held = (stage == 0) ? u_clean.g_tile[0].u_tile.code_s0
                          : {u_clean.g_tile[0].u_tile.g_lane[2].u_lane.code_s1,
                             u_clean.g_tile[0].u_tile.g_lane[1].u_lane.code_s1,
                             u_clean.g_tile[0].u_tile.g_lane[0].u_lane.code_s1};
      position_ok = !u_clean.adv && u_clean.g_tile[0].u_tile.west_edge_stage == 5'(1 << stage)
                    && held == first_beat[PIXEL_BITS-1:0];
      $display("cycle %0d: core reset acts at the next edge; tile 0 west_edge_stage %05b, code_s%0d 'h%08h, first beat pixel 0 'h%08h, adv %0d",
               cycle, u_clean.g_tile[0].u_tile.west_edge_stage, stage, held, first_beat[PIXEL_BITS-1:0], u_clean.adv);
      if (!position_ok) error($sformatf("the row's first beat is not held in code_s%0d of tile 0", stage));
    end
    if (position_checked && !reset_acted && !u_clean.core_rst_n) begin
      reset_acted = 1;
      reset_acted_cycle = cycle;
      $display("cycle %0d: core reset asserted in the tops; mutant west_edge_stage %05b, released %05b", cycle,
               u_mutant.g_tile[0].u_tile.west_edge_stage, u_clean.g_tile[0].u_tile.west_edge_stage);
    end
    if (reset_acted && !u_clean.core_rst_n) core_reset_cycles++;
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
      accepted = clean_axi_awready && clean_axi_wready;
      after_cfg_edge();
      waited++;
      if (!accepted && waited > AXI_TIMEOUT) break;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    waited = 0;
    while (accepted) begin
      before_cfg_edge();
      if (clean_axi_bvalid) begin
        response = clean_axi_bresp;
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
      accepted = clean_axi_arready;
      after_cfg_edge();
      waited++;
      if (!accepted && waited > AXI_TIMEOUT) break;
    end
    axi_arvalid = 0;
    waited = 0;
    while (accepted) begin
      before_cfg_edge();
      if (clean_axi_rvalid) begin
        data = clean_axi_rdata;
        answered = clean_axi_rresp == 2'b00;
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
    if (u_clean.g_tile[0].u_tile.zero_swing_lat[2] !== lateral_edge
        || u_mutant.g_tile[0].u_tile.zero_swing_lat[2] !== lateral_edge) begin
      error($sformatf("%s tables: tile 0 lane 2 edge term 'h%04h, image gives 'h%04h", what,
                      u_clean.g_tile[0].u_tile.zero_swing_lat[2], lateral_edge));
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
      if (clean_pix_in_ready) break;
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

  initial begin
    if (!$value$plusargs("stage=%d", stage)) stage = 0;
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

    // Start a row and hold its first beat in code_s0 or code_s1
    @(posedge clk);
    #(DRIVE_NS);
    first_beat = random_beat();
    send_beat(first_beat, 1, 0);
    for (int index = 1; index < 3 + stage; index++) send_beat(random_beat(), 0, 0);
    repeat (4) @(posedge clk);
    #(DRIVE_NS);

    // Reset the core
    armed = 1;
    reset_cycle = cycle;
    $display("cycle %0d: rst_n asserted for %0d cycles after %0d beats of a row", cycle, RESET_CYCLES, 3 + stage);
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1;
    repeat (4) @(posedge clk);
    if (!position_checked || !reset_acted) error("the core reset was not seen in the tops");
    if (core_reset_cycles < RESET_CYCLES) error($sformatf("the core reset lasted %0d cycles", core_reset_cycles));
    $display("cycle %0d: core reset released after %0d cycles", cycle, core_reset_cycles);

    // Reload the tables before the next advance
    set_enable(0);
    wait_idle("after the core reset");
    load_tables("reloaded");
    set_enable(1);

    // Run two full rows back to back
    @(posedge clk);
    #(DRIVE_NS);
    rows_start_cycle = cycle;
    $display("cycle %0d: %0d rows of %0d beats start", cycle, ROWS_AFTER_RESET, ROW_BEATS);
    for (int row = 0; row < ROWS_AFTER_RESET; row++) begin
      for (int index = 0; index < ROW_BEATS; index++) begin
        send_beat(random_beat(), row == 0 && index == 0, index == ROW_BEATS - 1);
      end
      $display("cycle %0d: row %0d sent", cycle, row);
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
    if (out_beats != ROWS_AFTER_RESET * ROW_BEATS || out_sof != 1 || out_eol != ROWS_AFTER_RESET) begin
      error($sformatf("%0d output beats, %0d with sof, %0d with eol", out_beats, out_sof, out_eol));
    end
    $display("cycle %0d: %0d output beats, %0d with sof, %0d with eol", cycle, out_beats, out_sof, out_eol);
    $display("MUTANT_TOP_RESET errors %0d position %0d first_code %0d reset_cycle %0d reset_acted_cycle %0d clk_compares %0d cfg_compares %0d top_differences %0d register_differences %0d tile_code_differences %0d advance_code_differences %0d used_code_differences %0d collect_differences %0d out_beats %0d cycles %0d first %s",
             errors, position_ok, first_beat[PIXEL_BITS-1:0], reset_cycle, reset_acted_cycle, clk_compares, cfg_compares, top_differences,
             register_differences, tile_code_differences, advance_code_differences, used_code_differences,
             collect_differences, out_beats,
             cycle, first_difference);
    $finish;
  end

endmodule
"""


def harness(ports, register, reset_cycles):
    def declared(width, name):
        return f"  logic {width + ' ' if width else ''}{name}"

    inputs = [declared(width, name) + " = '0;" for direction, width, name in ports if direction == "input"]
    outputs = []
    for direction, width, name in ports:
        if direction == "output":
            outputs += [declared(width, f"clean_{name}") + ";", declared(width, f"mutant_{name}") + ";"]
    clean = ",\n".join(f"    .{name}({'clean_' if direction == 'output' else ''}{name})"
                       for direction, _, name in ports)
    mutant = ",\n".join(f"    .{name}({'mutant_' if direction == 'output' else ''}{name})"
                        for direction, _, name in ports)
    compare = []
    for direction, _, name in ports:
        if direction != "output":
            continue
        compare += [
            f"    if (mutant_{name} !== clean_{name}) begin",
            "      if (top_differences == 0 && !differing) begin",
            f"        first_difference = $sformatf(\"{name} released 'h%0h mutant 'h%0h at the falling edge of %s in clk cycle %0d (%0.3f ns)\",",
            f"                                     clean_{name}, mutant_{name}, clock_name, cycle, $realtime);",
            "      end",
            "      differing = 1;",
            "    end",
        ]
    text = HARNESS.replace("@INPUTS@", "\n".join(inputs)).replace("@OUTPUTS@", "\n".join(outputs))
    text = text.replace("@CLEAN_PORTS@", clean).replace("@MUTANT_PORTS@", mutant)
    text = text.replace("@COMPARE@", "\n".join(compare)).replace("@REGISTER@", register)
    return text.replace("@RESET_CYCLES@", str(reset_cycles))


def table_image(seed):
    """Tables in chain order, word 0 at tile 0 lane 0 word 0, and the COEF_DATA words that load them."""
    generator = random.Random(seed)
    segments = 8
    lane_words = 38
    chain = [generator.getrandbits(16) for _ in range(6 * 3 * lane_words)]

    def field(tile, lane, position, width):
        base = (tile * 3 + lane) * lane_words
        return sum(((chain[base + (position + bit) // 16] >> ((position + bit) % 16)) & 1) << bit
                   for bit in range(width))

    def put(tile, lane, position, width, value):
        base = (tile * 3 + lane) * lane_words
        for bit in range(width):
            word = base + (position + bit) // 16
            mask = 1 << ((position + bit) % 16)
            chain[word] = (chain[word] | mask) if (value >> bit) & 1 else (chain[word] & ~mask)

    # Keep the empty slots that a core reset leaves in flight unclamped. They carry code 0 and zero
    # swing, so their code is the zero-swing sum times the gain at code 0, and a negative sum would
    # clamp to 0 and hide a changed west term.
    middle = segments // 2
    for tile in range(6):
        for lane in range(3):
            put(tile, lane, 16 * middle, 16, generator.randrange(0x4000))
            put(tile, lane, 16 * segments + 16 * middle, 16, generator.randrange(0x4000))
            put(tile, lane, 56 * segments, 12, generator.randrange(512, 1025))

    writes = [(chain[len(chain) - 2 - 2 * pair] << 16) | chain[len(chain) - 1 - 2 * pair]
              for pair in range(len(chain) // 2)]
    notes = {
        "tile 0 lane 2 lateral base[4]": field(0, 2, 16 * segments + 16 * middle, 16),
        "tile 5 lane 2 lateral base[4]": field(5, 2, 16 * segments + 16 * middle, 16),
        "tile 0 lane 0 vertical base[4]": field(0, 0, 16 * middle, 16),
        "tile 0 lane 1 lateral base[4]": field(0, 1, 16 * segments + 16 * middle, 16),
        "tile 0 lane 0 gain base[0]": field(0, 0, 56 * segments, 12),
    }
    return chain, writes, notes


def build(name, mutant, folder, reset_cycles, jobs):
    top = json.loads((ROOT / "designs/xtc_top.json").read_text())
    sources = [str(ROOT / path) for path in top["files"]]
    copies, _, description, _ = mutant_rtl.build(sources, "xtc_top", mutant["path"], mutant["register"],
                                                  mutant["change"], "rst_n", check_reset=False)
    register = f"{mutant['path']}.{mutant['register']}"
    print(f"[{name}] mutant {register} {description}", flush=True)
    (folder / "mutant.sv").write_text(f"// Mutated copies written by scripts/mutant_top_reset.py: {register} "
                                      f"{description}\n\n" + "\n\n".join(copies.values()) + "\n")
    ports = top_ports((ROOT / "rtl/xtc_top.sv").read_text())
    (folder / "harness.sv").write_text(harness(ports, register, reset_cycles))

    files = MODELS + sources + [str(folder / "mutant.sv"), str(folder / "harness.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--threads", "1", "-j", str(jobs), "--Mdir", str(folder / "obj"), "--top-module",
               "mutant_top_reset", "-o", "run", *files]

    # Reuse a build of the same command and sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    stamp = folder / "build.stamp"
    binary = folder / "obj/run"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"[{name}] build up to date in {folder / 'obj'}", flush=True)
        return binary, description
    stamp.unlink(missing_ok=True)
    print(f"[{name}] building both tops with verilator -j {jobs}", flush=True)
    start = time.monotonic()
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return None, f"the build timed out after {BUILD_SECONDS} s, see {folder / 'build.log'}"
    if result.returncode or not binary.exists():
        return None, f"the build failed, see {folder / 'build.log'}"
    stamp.write_text(digest.hexdigest())
    print(f"[{name}] built in {time.monotonic() - start:.0f} s", flush=True)
    return binary, description


def run_scenario(name, binary, folder, scenario, seed, image_file, notes):
    label = f"{name} {scenario}"
    arguments = [str(binary), f"+stage={SCENARIOS[scenario]}", f"+seed={seed}", f"+image={image_file}",
                 f"+lateral_edge={notes['tile 0 lane 2 lateral base[4]']:04x}"]
    print(f"[{label}] running {' '.join(arguments)}", flush=True)
    start = time.monotonic()
    process = subprocess.Popen(arguments, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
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
            if not line.startswith("MUTANT_TOP_RESET"):
                print(f"[{label}] {line.rstrip()}", flush=True)
    process.wait()
    timer.cancel()
    timed_out = killed.is_set()
    seconds = time.monotonic() - start
    summary = next((line for line in lines if line.startswith("MUTANT_TOP_RESET ")), None)
    if timed_out:
        return {"ran": False, "why": f"{scenario} timed out after {RUN_SECONDS} s"}
    if summary is None or process.returncode:
        return {"ran": False, "why": f"{scenario} ended with status {process.returncode} and "
                                     f"{'a' if summary else 'no'} summary, see {folder / (scenario + '.log')}"}
    head, first = summary[len("MUTANT_TOP_RESET "):].split(" first ", 1)
    words = head.split()
    result = {key: int(value) for key, value in zip(words[0::2], words[1::2])}
    result.update(ran=True, first=first, seconds=seconds, scenario=scenario)
    print(f"[{label}] {seconds:.1f} s: {result['clk_compares']} clk and {result['cfg_compares']} cfg_clk falling "
          f"edges compared, top outputs differ in {result['top_differences']}; register differs in "
          f"{result['register_differences']} cycles; tile 0 comp_code differs in {result['tile_code_differences']} "
          f"cycles, {result['advance_code_differences']} at an advance, {result['used_code_differences']} "
          f"with tile_out_valid; the feeder's collect register of tile 0 differs in "
          f"{result['collect_differences']} cycles", flush=True)
    return result


def judge(name, register, results, seed, image_file):
    """Return (verdict line, kind) with kind pass, differ, invalid or error."""
    for result in results:
        if not result["ran"]:
            return f"FAIL {CHECK}: {name}: could not run: {result['why']}", "error"
    for result in results:
        if result["errors"] or not result["position"]:
            return (f"FAIL {CHECK}: {name} {result['scenario']}: {result['errors']} stimulus errors, beat position "
                    f"{'checked' if result['position'] else 'not confirmed'}; see the log"), "error"
    for result in results:
        if result["top_differences"]:
            return (f"FAIL {CHECK}: {name} {result['scenario']}: top output {result['first']}; "
                    f"{result['top_differences']} compared edges differ; rst_n asserted in clk cycle "
                    f"{result['reset_cycle']}, core reset acting in cycle {result['reset_acted_cycle']} with the row's "
                    f"first beat (pixel 0 {result['first_code']:#010x}) in {result['scenario']} of tile 0; "
                    f"tables {image_file}, seed {seed}"), "differ"
    for result in results:
        if result["register_differences"] == 0:
            return (f"FAIL {CHECK}: {name} {result['scenario']}: not a valid test, {register} never differed "
                    f"between the tops"), "invalid"
        if result["advance_code_differences"] == 0:
            return (f"FAIL {CHECK}: {name} {result['scenario']}: not a valid test, {register} differed in "
                    f"{result['register_differences']} cycles but tile 0 comp_code never differed at an advance"), \
                "invalid"
    counts = "; ".join(f"{result['scenario']}: {result['clk_compares'] + result['cfg_compares']} edges compared "
                       f"({result['clk_compares']} clk, {result['cfg_compares']} cfg_clk), "
                       f"{result['register_differences']} register-difference cycles, "
                       f"{result['tile_code_differences']} tile 0 comp_code difference cycles, "
                       f"{result['used_code_differences']} of them on a valid beat"
                       for result in results)
    return f"PASS {CHECK}: {name}, no top output differed; {counts}", "pass"


def main():
    parser = argparse.ArgumentParser(description="Reset the core at a row start with a mutated tile 0 beside the "
                                                 "released top")
    parser.add_argument("--out", default=str(ROOT / "build/mutants/top_reset"))
    parser.add_argument("--scenario", choices=[*SCENARIOS, "both"], default="both")
    parser.add_argument("--case", action="store_true",
                        help="run mutant 32 instead, which the bench catches, and pass only if the check fails")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    if options.reset_cycles < 8:
        parser.error("the core reset lasts at least 8 cycles")

    name = "mutant32" if options.case else "mutant3"
    mutant = MUTANTS[name]
    folder = Path(options.out).resolve() / ("case" if options.case else name)
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Write the tables
    chain, writes, notes = table_image(options.seed)
    image_file = folder / "image.hex"
    image_file.write_text("".join(f"{word:08x}\n" for word in writes))
    (folder / "tables.txt").write_text("".join(f"tile {position // 114} lane {position // 38 % 3} word "
                                               f"{position % 38:2d} {word:04x}\n"
                                               for position, word in enumerate(chain)))
    print(f"[{name}] tables: {len(writes)} COEF_DATA words from seed {options.seed} in {image_file} (sha256 "
          f"{hashlib.sha256(image_file.read_bytes()).hexdigest()[:16]}), chain order in {folder / 'tables.txt'}",
          flush=True)
    print(f"[{name}] tables: " + ", ".join(f"{key} {value:#x}" for key, value in notes.items()), flush=True)

    binary, description = build(name, mutant, folder, options.reset_cycles, options.jobs)
    if binary is None:
        print(f"FAIL {CHECK}{'_case' if options.case else ''}: {name}: {description}")
        sys.exit(2)

    scenarios = list(SCENARIOS) if options.scenario == "both" else [options.scenario]
    results = [run_scenario(name, binary, folder, scenario, options.seed, image_file, notes)
               for scenario in scenarios]
    register = f"{mutant['path']}.{mutant['register']}"
    verdict, kind = judge(name, register, results, options.seed, image_file)
    elapsed = time.monotonic() - start
    print(f"[{name}] {elapsed:.0f} s in all", flush=True)
    print(verdict, flush=True)
    if not options.case:
        sys.exit({"pass": 0, "differ": 1, "invalid": 1}.get(kind, 2))
    if kind == "differ":
        print(f"PASS {CHECK}_case: the check failed on {register} {description}, a mutant the bench catches")
        sys.exit(0)
    print(f"FAIL {CHECK}_case: the check did not fail on a top output with {register} {description}")
    sys.exit(2 if kind == "error" else 1)


if __name__ == "__main__":
    main()
