diff -ruN a/rtl/xtc_config.sv b/rtl/xtc_config.sv
--- a/rtl/xtc_config.sv
+++ b/rtl/xtc_config.sv
@@ -27,6 +27,7 @@
 
   // core levels
   input  logic                    core_idle,
+  input  logic                    core_released,
   input  logic                    core_row_error,
   input  logic [2*COEF_WIDTH-1:0] coef_readback,
   input  logic                    coef_ack,
@@ -39,12 +40,16 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [1:0] REG_ID = 2'd0;
-  localparam logic [1:0] REG_CTRL = 2'd1;
-  localparam logic [1:0] REG_STATUS = 2'd2;
-  localparam logic [1:0] REG_COEF = 2'd3;
+  localparam logic [2:0] REG_ID = 3'd0;
+  localparam logic [2:0] REG_CTRL = 3'd1;
+  localparam logic [2:0] REG_STATUS = 3'd2;
+  localparam logic [2:0] REG_COEF = 3'd3;
+  localparam logic [2:0] REG_CRC = 3'd4;
 
-  localparam logic [31:0] ID_VALUE = {16'h5854, 8'h01, 8'(SEGMENTS)};
+  localparam logic [31:0] ID_VALUE = {16'h5854, 8'h02, 8'(SEGMENTS)};
+
+  // CRC-32 polynomial, bit-reversed for data that enters least significant bit first
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
 
   // One transaction at a time, writes first
   logic write_ready;
@@ -70,15 +75,15 @@
   // master may withdraw them while the reset reaches this block.
   logic       write_handshake;
   logic       write_legal;
-  logic [1:0] write_register;
+  logic [2:0] write_register;
   logic       coef_write;
   logic       coef_start;
   logic       write_done;
   logic       write_error;
 
   assign write_handshake = write_ready & axi_awvalid & axi_wvalid;
-  assign write_legal = (axi_awaddr[11:4] == '0) & (axi_awaddr[1:0] == '0) & (axi_wstrb == 4'hf);
-  assign write_register = axi_awaddr[3:2];
+  assign write_legal = (axi_awaddr[11:2] <= 10'(REG_CRC)) & (axi_awaddr[1:0] == '0) & (axi_wstrb == 4'hf);
+  assign write_register = axi_awaddr[4:2];
   assign coef_write = write_handshake & write_legal & (write_register == REG_COEF);
   assign coef_start = coef_write & core_idle;
   assign write_done = (write_handshake & ~coef_start) | (coef_request & (coef_ack | ~core_idle));
@@ -133,20 +138,60 @@
     end
   end
 
+  // Coefficient image check over every COEF_DATA write answered OKAY
+  // COEF_CRC keeps the finished CRC, which is the running remainder inverted, so it resets to 0.
+  // The core's reset state restarts it because a core reset clears the tables.
+  logic        crc_write;
+  logic        crc_restart;
+  logic        crc_update;
+  logic [31:0] crc_remainder;
+  logic [31:0] coef_crc;
+
+  // Restart in the cycle after a COEF_CRC write is accepted, which is still ahead of the next
+  // transaction, so that no path runs from the AXI inputs to the CRC flops.
+  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n) begin
+      crc_write <= 1'b0;
+    end else begin
+      crc_write <= write_handshake & write_legal & (write_register == REG_CRC);
+    end
+  end
+
+  assign crc_restart = ~core_released | crc_write;
+  assign crc_update = coef_request & coef_ack & core_idle;
+
+  always_comb begin
+    crc_remainder = ~coef_crc;
+    for (int bit_index = 0; bit_index < 2 * COEF_WIDTH; bit_index++) begin
+      crc_remainder = (crc_remainder >> 1) ^ ((crc_remainder[0] ^ coef_data[bit_index]) ? CRC_POLYNOMIAL : 32'h0);
+    end
+  end
+
+  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n) begin
+      coef_crc <= '0;
+    end else if (crc_restart) begin
+      coef_crc <= '0;
+    end else if (crc_update) begin
+      coef_crc <= ~crc_remainder;
+    end
+  end
+
   // Read response
   logic        read_legal;
-  logic [1:0]  read_register;
+  logic [2:0]  read_register;
   logic [31:0] read_value;
 
-  assign read_legal = (axi_araddr[11:4] == '0) & (axi_araddr[1:0] == '0);
-  assign read_register = axi_araddr[3:2];
+  assign read_legal = (axi_araddr[11:2] <= 10'(REG_CRC)) & (axi_araddr[1:0] == '0);
+  assign read_register = axi_araddr[4:2];
 
   always_comb begin
     case (read_register)
       REG_ID: read_value = ID_VALUE;
       REG_CTRL: read_value = {31'b0, enable};
       REG_STATUS: read_value = {30'b0, core_row_error, core_idle};
-      default: read_value = coef_readback;
+      REG_COEF: read_value = coef_readback;
+      default: read_value = coef_crc;
     endcase
   end
 
diff -ruN a/rtl/xtc_top.sv b/rtl/xtc_top.sv
--- a/rtl/xtc_top.sv
+++ b/rtl/xtc_top.sv
@@ -59,6 +59,18 @@
     .rst_out_n (core_rst_n)
   );
 
+  // Tell the configuration block when the core is out of reset
+  // The flop is reset with the core, like every core flop that the configuration block reads.
+  logic core_released;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_released <= 1'b0;
+    end else begin
+      core_released <= 1'b1;
+    end
+  end
+
   xtc_reset_sync u_cfg_reset_sync (
     .clk       (cfg_clk),
     .scan_mode (scan_mode),
@@ -97,6 +109,7 @@
     .axi_rvalid      (axi_rvalid),
     .axi_rready      (axi_rready),
     .core_idle       (core_idle),
+    .core_released   (core_released),
     .core_row_error  (core_row_error),
     .coef_readback   (coef_readback),
     .coef_ack        (coef_ack),
diff -ruN a/tb/xtc_tb.sv b/tb/xtc_tb.sv
--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -10,10 +10,16 @@
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_COEF = 12'h00C;
-  localparam logic [31:0] ID_VALUE = {16'h5854, 8'h01, 8'(SEGMENTS)};
+  localparam logic [11:0] ADDR_COEF_CRC = 12'h010;
+  localparam logic [31:0] ID_VALUE = {16'h5854, 8'h02, 8'(SEGMENTS)};
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  // COEF_CRC: the CRC-32 of Ethernet and zlib, reflected
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
+  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
+  localparam logic [31:0] CRC_FINAL_XOR = 32'hFFFF_FFFF;
+
   // Drive every input 1 ns after the clock edge. The design clocks its registers through
   // clock gates, and a gated clock edge comes a delta later than the bench's own edge.
   localparam real DRIVE_NS = 1.0;
@@ -51,6 +57,8 @@
   } stream_command_t;
 
   // run options
+  string run_tests;
+  string tests[$];
   string test_name;
   int unsigned seed;
   real period_ns;
@@ -199,6 +207,7 @@
   logic [31:0] expected_rdata;
   logic [1:0] expected_rresp;
   bit rdata_known;
+  logic [31:0] crc_remainder;
 
   // requests to the drivers
   event write_start;
@@ -456,9 +465,9 @@
 
   // configuration-side monitor
 
-  // responses that the register map fixes; COEF_DATA and STATUS depend on the core
+  // responses that the register map fixes; COEF_DATA, STATUS and COEF_CRC depend on the core
   function automatic bit mapped(logic [11:0] address);
-    return address <= ADDR_COEF && address[1:0] == 2'b00;
+    return address <= ADDR_COEF_CRC && address[1:0] == 2'b00;
   endfunction
 
   function automatic void expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
@@ -790,6 +799,7 @@
       fail($sformatf("COEF_DATA write answered %0d (dropped %0d) with STATUS.IDLE set", response, dropped));
     end else begin
       void'(model.coef_write(data));
+      crc_remainder = crc_word(crc_remainder, data);
       if (response_cycles > COEF_RESPONSE_CYCLES) begin
         fail($sformatf("COEF_DATA answered %0d cfg_clk cycles after acceptance", response_cycles));
       end
@@ -821,6 +831,66 @@
     end
   endtask
 
+  // coefficient image check
+
+  function automatic logic [31:0] crc_byte(logic [31:0] remainder, logic [7:0] data);
+    for (int i = 0; i < 8; i++) begin
+      if (remainder[0] ^ data[i]) remainder = (remainder >> 1) ^ CRC_POLYNOMIAL;
+      else remainder = remainder >> 1;
+    end
+    return remainder;
+  endfunction
+
+  // [15:0] ahead of [31:16], bit 0 first: the word's four bytes in little-endian order
+  function automatic logic [31:0] crc_word(logic [31:0] remainder, logic [31:0] data);
+    for (int b = 0; b < 4; b++) remainder = crc_byte(remainder, data[8*b +: 8]);
+    return remainder;
+  endfunction
+
+  function automatic void crc_restart();
+    crc_remainder = CRC_INITIAL;
+  endfunction
+
+  function automatic logic [31:0] crc_value();
+    return crc_remainder ^ CRC_FINAL_XOR;
+  endfunction
+
+  // COEF_CRC after a restart and the given image writes, built apart from coef_write
+  function automatic logic [31:0] image_crc(int first, int last);
+    logic [31:0] remainder;
+    remainder = CRC_INITIAL;
+    for (int j = first; j <= last; j++) remainder = crc_word(remainder, stimulus.image_pair(j));
+    return remainder ^ CRC_FINAL_XOR;
+  endfunction
+
+  // the bench's CRC against the worked example and the standard check string
+  function automatic void crc_self_check();
+    string text;
+    logic [31:0] remainder;
+    logic [31:0] result;
+    text = "123456789";
+    remainder = CRC_INITIAL;
+    for (int i = 0; i < text.len(); i++) remainder = crc_byte(remainder, text[i]);
+    result = remainder ^ CRC_FINAL_XOR;
+    if (result !== 32'hCBF4_3926) fail($sformatf("bench CRC of \"123456789\" is 0x%08h, want 0xcbf43926", result));
+    remainder = crc_word(CRC_INITIAL, 32'h1234_5678);
+    result = remainder ^ CRC_FINAL_XOR;
+    if (result !== 32'hAF6D_87D2) fail($sformatf("bench CRC after 0x12345678 is 0x%08h, want 0xaf6d87d2", result));
+    remainder = crc_word(remainder, 32'h9ABC_DEF0);
+    result = remainder ^ CRC_FINAL_XOR;
+    if (result !== 32'h8682_9DEB) fail($sformatf("bench CRC after 0x9abcdef0 is 0x%08h, want 0x86829deb", result));
+  endfunction
+
+  task automatic expect_crc(input string what);
+    expect_register(ADDR_COEF_CRC, crc_value(), what);
+  endtask
+
+  // restart by a COEF_CRC write, which must be answered OKAY whatever IDLE says
+  task automatic restart_crc(input logic [31:0] data);
+    write_register(ADDR_COEF_CRC, data, OKAY);
+    crc_restart();
+  endtask
+
   // pixel stream
 
   // queued stream commands
@@ -1020,10 +1090,29 @@
     rst_n <= 1;
     cfg_rst_n <= 1;
     repeat (10) @(posedge cfg_clk);
+    expect_reset_values();
+  endtask
+
+  // the next test of a run starts from both resets with nothing in flight
+  task automatic restart_run();
+    abort_stream();
+    set_exact(0);
+    figures_on = 0;
+    out_ready_percent = 100;
+    axi_ready_percent = 100;
+    @(posedge cfg_clk);
+    both_resets();
+    repeat (10) @(posedge cfg_clk);
+    crc_restart();
+    expect_reset_values();
+  endtask
+
+  task automatic expect_reset_values();
     expect_register(ADDR_ID, ID_VALUE, "ID");
     expect_register(ADDR_CTRL, 32'd0, "CTRL after reset");
     expect_status(1, "STATUS after reset");
     expect_readback("COEF_DATA after reset");
+    expect_register(ADDR_COEF_CRC, 32'd0, "COEF_CRC after reset");
   endtask
 
   // load a full image, reading COEF_DATA back after every check_every-th write
@@ -1632,7 +1721,7 @@
     end
   endtask
 
-  // ID, CTRL, STATUS and unmapped addresses, never COEF_DATA
+  // ID, CTRL, STATUS, now and then COEF_CRC, and unmapped addresses, never COEF_DATA
   function automatic logic [11:0] random_address();
     logic [11:0] address;
     case (random_range(0, 5))
@@ -1673,7 +1762,7 @@
 
     note("SLVERR on unmapped and unaligned addresses");
     bad_addresses = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00B, 12'h00D, 12'h00E, 12'h00F,
-                      12'h010, 12'h014, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h104, 12'h208, 12'h40C,
+                      12'h011, 12'h013, 12'h014, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h104, 12'h208, 12'h40C,
                       12'h800, 12'hFFC, 12'hFFF};
     set_enable(1);
     foreach (bad_addresses[i]) begin
@@ -1783,8 +1872,459 @@
     expect_status(1, "STATUS at the end");
   endtask
 
+  // COEF_CRC over the worked example and over full images
+  task automatic test_crc_image();
+    logic [31:0] expected;
+    logic [31:0] read_data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_lost;
+    bit read_lost;
+
+    note("bench CRC against the worked example");
+    crc_self_check();
+
+    note("worked example on the slave");
+    restart_crc(32'h0000_0000);
+    coef_write(32'h1234_5678);
+    expect_register(ADDR_COEF_CRC, 32'hAF6D_87D2, "COEF_CRC after 0x12345678");
+    coef_write(32'h9ABC_DEF0);
+    expect_register(ADDR_COEF_CRC, 32'h8682_9DEB, "COEF_CRC after 0x9abcdef0");
+
+    note("random image, COEF_CRC read after every write");
+    stimulus.make_image(TABLES_RANDOM);
+    restart_crc(32'hFFFF_FFFF);
+    axi_ready_percent = 50;
+    for (int j = 0; j < IMAGE_WRITES; j++) begin
+      coef_write(stimulus.image_pair(j));
+      expect_crc($sformatf("COEF_CRC after image write %0d", j));
+    end
+    axi_ready_percent = 100;
+    expected = image_crc(0, IMAGE_WRITES - 1);
+    expect_register(ADDR_COEF_CRC, expected, "COEF_CRC after the random image");
+    expect_readback("read-back after the random image");
+
+    note("COEF_DATA write and COEF_CRC read in the same cycle");
+    for (int j = 0; j < 4; j++) begin
+      @(posedge cfg_clk);
+      expected = crc_word(crc_remainder, 32'hC5C5_0000 + j) ^ CRC_FINAL_XOR;
+      fork
+        axi_write(ADDR_COEF, 32'hC5C5_0000 + j, 4'hF, write_response, write_lost);
+        axi_read(ADDR_COEF_CRC, read_data, read_response, read_lost);
+      join
+      if (write_lost || write_response !== OKAY) fail($sformatf("COEF_DATA write answered %0d", write_response));
+      else begin
+        void'(model.coef_write(32'hC5C5_0000 + j));
+        crc_remainder = crc_word(crc_remainder, 32'hC5C5_0000 + j);
+      end
+      if (read_lost || read_response !== OKAY || read_data !== expected) begin
+        fail($sformatf("COEF_CRC read beside a COEF_DATA write: 0x%08h answered %0d, want 0x%08h answered 0",
+                       read_data, read_response, expected));
+      end
+    end
+
+    note("scene image loaded as software checks it");
+    stimulus.make_image(TABLES_SCENE);
+    restart_crc(32'h5A5A_5A5A);
+    load_image(0, "scene tables");
+    expected = image_crc(0, IMAGE_WRITES - 1);
+    expect_register(ADDR_COEF_CRC, expected, "COEF_CRC after the scene image");
+    note($sformatf("scene image CRC 0x%08h", expected));
+    set_enable(1);
+    set_exact(1);
+    queue_frame(CODES_SCENE, 2);
+    finish_stream("scene tables behind a matching CRC");
+  endtask
+
+  // COEF_CRC writes restart it, whatever IDLE says
+  task automatic test_crc_restart();
+    logic [31:0] status;
+    logic [31:0] read_data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_lost;
+    bit read_lost;
+
+    note("restart with IDLE set");
+    for (int j = 0; j < 3; j++) coef_write($urandom);
+    expect_crc("COEF_CRC after three writes");
+    restart_crc(32'h0000_0000);
+    expect_crc("COEF_CRC after a write of 0");
+    coef_write($urandom);
+    restart_crc(32'hFFFF_FFFF);
+    expect_crc("COEF_CRC after a write of ones");
+    coef_write($urandom);
+    restart_crc($urandom);
+    expect_crc("COEF_CRC after a write of a random word");
+    expect_readback("read-back after restarts");
+    expect_register(ADDR_CTRL, 32'd0, "CTRL after restarts");
+
+    note("restart loads the initial remainder");
+    coef_write(32'h1234_5678);
+    expect_register(ADDR_COEF_CRC, 32'hAF6D_87D2, "COEF_CRC after a restart and 0x12345678");
+
+    note("restart with ENABLE set and IDLE at 0");
+    coef_write($urandom);
+    coef_write($urandom);
+    expect_crc("COEF_CRC before ENABLE");
+    set_enable(1);
+    read_status(status);
+    if (status[0] !== 1'b0) fail("STATUS.IDLE reads 1 with ENABLE set");
+    restart_crc($urandom);
+    expect_crc("COEF_CRC after a restart with ENABLE set");
+
+    note("restart in mid-row");
+    set_enable(0);
+    wait_idle("before the mid-row restart");
+    coef_write($urandom);
+    coef_write($urandom);
+    set_enable(1);
+    queue_row(CODES_SCENE, ROW_BEATS, 1, 1, 0, 0);
+    while (!(model.row_open && model.index >= 200)) @(posedge clk);
+    expect_crc("COEF_CRC in mid-row before the restart");
+    restart_crc(32'h0000_0001);
+    expect_crc("COEF_CRC after a restart in mid-row");
+    read_status(status);
+    if (status[0] !== 1'b0) fail("STATUS.IDLE reads 1 in mid-row");
+    finish_stream("row around a restart");
+
+    note("COEF_CRC write and read in the same cycle");
+    set_enable(0);
+    wait_idle("before the collision");
+    coef_write($urandom);
+    expect_crc("COEF_CRC before the collision");
+    @(posedge cfg_clk);
+    fork
+      axi_write(ADDR_COEF_CRC, $urandom, 4'hF, write_response, write_lost);
+      axi_read(ADDR_COEF_CRC, read_data, read_response, read_lost);
+    join
+    crc_restart();
+    if (write_lost || write_response !== OKAY) fail($sformatf("COEF_CRC write answered %0d, want 0", write_response));
+    if (read_lost || read_response !== OKAY || read_data !== 32'd0) begin
+      fail($sformatf("COEF_CRC read beside its restart: 0x%08h answered %0d, want 0x00000000 answered 0",
+                     read_data, read_response));
+    end
+    coef_write(32'h1234_5678);
+    coef_write(32'h9ABC_DEF0);
+    expect_register(ADDR_COEF_CRC, 32'h8682_9DEB, "COEF_CRC after the collision and the worked example");
+  endtask
+
+  // refused COEF_DATA writes leave COEF_CRC; cfg_rst_n restarts it
+  task automatic test_crc_refused();
+    note("COEF_DATA refused with ENABLE set");
+    for (int j = 0; j < 3; j++) coef_write($urandom);
+    expect_crc("COEF_CRC after three writes");
+    set_enable(1);
+    coef_refused(32'h1357_9BDF, "with ENABLE set");
+    expect_crc("COEF_CRC after a write refused with ENABLE set");
+
+    note("COEF_DATA refused in mid-row");
+    queue_row(CODES_SCENE, ROW_BEATS, 1, 1, 0, 0);
+    while (!(model.row_open && model.index >= 100)) @(posedge clk);
+    coef_refused(32'h2468_ACE0, "in mid-row");
+    coef_refused(32'hFFFF_FFFF, "in mid-row");
+    expect_crc("COEF_CRC after writes refused in mid-row");
+    finish_stream("row around refused writes");
+
+    note("COEF_DATA refused while the pipeline drains");
+    queue_row(CODES_SCENE, ROW_BEATS, 0, 1, 0, 0);
+    while (!(model.row_open && model.index >= 600)) @(posedge clk);
+    set_enable(0);
+    coef_refused(32'h0F1E_2D3C, "while the last row ends");
+    expect_crc("COEF_CRC after a write refused while the last row ends");
+    finish_stream("row after ENABLE cleared");
+    wait_idle("after the row");
+
+    note("COEF_DATA with partial strobes");
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      expect_write_response(ADDR_COEF, 32'h8642_0000 + strobe, 4'(strobe), SLVERR,
+                            $sformatf("COEF_DATA strobe %04b", strobe));
+      expect_crc($sformatf("COEF_CRC after COEF_DATA strobe %04b", strobe));
+    end
+    expect_readback("read-back after partial strobes");
+
+    note("COEF_CRC continues past refused writes");
+    coef_write(32'h0000_0000);
+    coef_write(32'hFFFF_FFFF);
+    expect_crc("COEF_CRC after refused writes and two accepted");
+
+    note("cfg_rst_n restarts COEF_CRC");
+    @(posedge cfg_clk);
+    cfg_reset_pulse(CFG_RESET_CYCLES);
+    crc_restart();
+    repeat (4) @(posedge cfg_clk);
+    expect_crc("COEF_CRC after cfg_rst_n");
+    coef_write(32'h1234_5678);
+    expect_register(ADDR_COEF_CRC, 32'hAF6D_87D2, "COEF_CRC after cfg_rst_n and 0x12345678");
+    expect_readback("read-back after cfg_rst_n");
+  endtask
+
+  // ID of release 1.2, and the decode around COEF_CRC
+  task automatic test_crc_decode();
+    logic [11:0] bad_addresses[$];
+    logic [31:0] crc_before;
+
+    note("ID");
+    expect_register(ADDR_ID, 32'h5854_0208, "ID of release 1.2");
+
+    note("0x010 read and written as COEF_CRC");
+    for (int j = 0; j < 3; j++) coef_write($urandom);
+    crc_before = crc_value();
+    expect_read_response(ADDR_COEF_CRC, crc_before, OKAY, "read of 0x010");
+
+    // aliases of 0x010 in every other address bit
+    note("0x011, 0x014 and the aliases of 0x010 refused");
+    bad_addresses = '{12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h017, 12'h018, 12'h01C, 12'h030,
+                      12'h050, 12'h090, 12'h110, 12'h210, 12'h410, 12'h810, 12'hFF0, 12'hFFC};
+    foreach (bad_addresses[i]) begin
+      expect_read_response(bad_addresses[i], 32'd0, SLVERR, $sformatf("read of 0x%03h", bad_addresses[i]));
+      expect_write_response(bad_addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR,
+                            $sformatf("write of ones to 0x%03h", bad_addresses[i]));
+      expect_write_response(bad_addresses[i], 32'h0000_0001, 4'hF, SLVERR,
+                            $sformatf("write of 1 to 0x%03h", bad_addresses[i]));
+      expect_crc($sformatf("COEF_CRC after writes to 0x%03h", bad_addresses[i]));
+    end
+    expect_register(ADDR_CTRL, 32'd0, "CTRL after refused writes");
+    expect_status(1, "STATUS after refused writes");
+    expect_readback("read-back after refused writes");
+
+    note("partial strobes on COEF_CRC");
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      expect_write_response(ADDR_COEF_CRC, 32'hFFFF_FFFF, 4'(strobe), SLVERR,
+                            $sformatf("COEF_CRC strobe %04b", strobe));
+      expect_crc($sformatf("COEF_CRC after strobe %04b", strobe));
+    end
+
+    note("other registers leave COEF_CRC");
+    write_register(ADDR_ID, 32'hFFFF_FFFF, OKAY);
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF, OKAY);
+    write_register(ADDR_CTRL, 32'h0000_0000, OKAY);
+    expect_readback("COEF_DATA read beside COEF_CRC");
+    expect_crc("COEF_CRC after writes to ID, STATUS and CTRL");
+
+    note("0x010 written");
+    expect_write_response(ADDR_COEF_CRC, crc_before, 4'hF, OKAY, "write of 0x010");
+    crc_restart();
+    expect_read_response(ADDR_COEF_CRC, 32'd0, OKAY, "read of 0x010 after its write");
+    expect_readback("read-back after the restart");
+  endtask
+
+  // DR19: rst_n alone in a load, between writes and inside one write
+  task automatic test_crc_core_reset();
+    logic [1:0] response;
+    bit dropped;
+    bit answered_okay;
+    int transfer_cycles;
+    int interrupted;
+    longint start;
+    stimulus.make_image(TABLES_RANDOM);
+
+    note("rst_n alone between two COEF_DATA writes of a load");
+    interrupted = IMAGE_WRITES / 2;
+    restart_crc(32'h0000_0000);
+    for (int j = 0; j < IMAGE_WRITES; j++) begin
+      if (j == interrupted) begin
+        expect_register(ADDR_COEF_CRC, image_crc(0, j - 1), "COEF_CRC before rst_n");
+        @(posedge cfg_clk);
+        core_reset_pulse(CORE_RESET_CYCLES);
+        crc_restart();
+        expect_crc("COEF_CRC after rst_n between two writes");
+        wait_idle("after rst_n between two writes");
+      end
+      coef_write(stimulus.image_pair(j));
+    end
+    expect_register(ADDR_COEF_CRC, image_crc(interrupted, IMAGE_WRITES - 1),
+                    "COEF_CRC of the writes after rst_n");
+    expect_readback("read-back after the load");
+
+    // length of one transfer in clk cycles
+    @(posedge cfg_clk);
+    start = cycle;
+    coef_write(stimulus.image_pair(0));
+    transfer_cycles = int'(cycle - start);
+    note($sformatf("one COEF_DATA transfer takes %0d clk cycles", transfer_cycles));
+
+    // One offset of the sweep falls between the two shifts; the ports cannot tell which.
+    note("rst_n in each clk cycle of a COEF_DATA write in a load");
+    answered_okay = 0;
+    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
+      interrupted = 4 + offset;
+      restart_crc(32'h0000_0000);
+      for (int j = 0; j < interrupted; j++) coef_write(stimulus.image_pair(j));
+      expect_crc("COEF_CRC before the interrupted write");
+      @(posedge cfg_clk);
+      fork
+        axi_write(ADDR_COEF, stimulus.image_pair(interrupted), 4'hF, response, dropped);
+        begin
+          repeat (offset) @(posedge clk);
+          core_reset_pulse(CORE_RESET_CYCLES);
+        end
+      join
+      crc_restart();
+      if (dropped) fail($sformatf("COEF_DATA write dropped by rst_n at offset %0d", offset));
+      if (offset == 0 && response !== SLVERR) fail($sformatf("COEF_DATA write offered with rst_n answered %0d, want 2", response));
+      if (answered_okay && response === SLVERR) fail($sformatf("SLVERR at offset %0d after OKAY at an earlier offset", offset));
+      if (offset == transfer_cycles + 1 && response !== OKAY) fail($sformatf("COEF_DATA write finished before rst_n answered %0d", response));
+      if (response === OKAY) answered_okay = 1;
+      note($sformatf("rst_n %0d clk cycles into the write: answered %0d", offset, response));
+      wait_idle("after rst_n in a write");
+      expect_crc($sformatf("COEF_CRC after rst_n at offset %0d", offset));
+      for (int j = interrupted + 1; j < IMAGE_WRITES; j++) coef_write(stimulus.image_pair(j));
+      expect_register(ADDR_COEF_CRC, image_crc(interrupted + 1, IMAGE_WRITES - 1),
+                      $sformatf("COEF_CRC of the load after rst_n at offset %0d", offset));
+      expect_readback("read-back after the rest of the load");
+    end
+  endtask
+
+  // cfg_rst_n in each clk cycle of a COEF_DATA write
+  task automatic test_crc_cfg_reset();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit dropped;
+    int transfer_cycles;
+    longint start;
+    stimulus.make_image(TABLES_RANDOM);
+    load_image(0, "random words");
+
+    // length of one transfer in clk cycles
+    @(posedge cfg_clk);
+    start = cycle;
+    coef_write(stimulus.image_pair(0));
+    transfer_cycles = int'(cycle - start);
+    note($sformatf("one COEF_DATA transfer takes %0d clk cycles", transfer_cycles));
+
+    note("cfg_rst_n in each clk cycle of a COEF_DATA write");
+    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
+      coef_write($urandom);
+      coef_write($urandom);
+      expect_crc("COEF_CRC before cfg_rst_n");
+      data = stimulus.image_pair(offset + 1);
+      @(posedge cfg_clk);
+      fork
+        axi_write(ADDR_COEF, data, 4'hF, response, dropped);
+        begin
+          repeat (offset) @(posedge clk);
+          cfg_reset_pulse(CFG_RESET_CYCLES);
+        end
+      join
+      crc_restart();
+      if (!dropped && response === OKAY) void'(model.coef_write(data));
+      else if (!dropped) fail("COEF_DATA refused although IDLE was set");
+      if (dropped) note($sformatf("cfg_rst_n %0d clk cycles into the write: dropped", offset));
+      else note($sformatf("cfg_rst_n %0d clk cycles into the write: answered %0d", offset, response));
+
+      // in the first cycle after the reset, and again once a dropped write's shifts are done
+      expect_crc($sformatf("COEF_CRC after cfg_rst_n at offset %0d", offset));
+      if (dropped) resolve_dropped_write(data, write_accepted, "cfg_rst_n during a write");
+      else expect_readback("read-back after a completed write");
+      expect_crc($sformatf("COEF_CRC after cfg_rst_n at offset %0d, later", offset));
+      coef_write(32'h1234_5678);
+      expect_register(ADDR_COEF_CRC, 32'hAF6D_87D2, "COEF_CRC after cfg_rst_n and 0x12345678");
+    end
+  endtask
+
+  // COEF_CRC accessed in the first cfg_clk cycle after each reset
+  task automatic test_crc_first_access();
+    logic [1:0] response;
+    bit dropped;
+
+    note("COEF_CRC in the first cycle after cfg_rst_n");
+    for (int kind = 0; kind < 2; kind++) begin
+      coef_write($urandom);
+      coef_write($urandom);
+      expect_crc("COEF_CRC before cfg_rst_n");
+      @(posedge cfg_clk);
+      cfg_reset_pulse(CFG_RESET_CYCLES);
+      crc_restart();
+      if (kind == 0) begin
+        expect_read_response(ADDR_COEF_CRC, 32'd0, OKAY, "COEF_CRC read in the first cycle after cfg_rst_n");
+      end else begin
+        expect_write_response(ADDR_COEF_CRC, $urandom, 4'hF, OKAY, "COEF_CRC write in the first cycle after cfg_rst_n");
+        expect_crc("COEF_CRC after its write in the first cycle after cfg_rst_n");
+      end
+      coef_write(32'h1234_5678);
+      expect_register(ADDR_COEF_CRC, 32'hAF6D_87D2, "COEF_CRC after cfg_rst_n and 0x12345678");
+    end
+
+    // released after a rising and after a falling edge of cfg_clk
+    note("COEF_CRC in the first cycle after rst_n");
+    for (int round = 0; round < 4; round++) begin
+      coef_write($urandom);
+      coef_write($urandom);
+      expect_crc("COEF_CRC before rst_n");
+      @(posedge cfg_clk);
+      if (round >= 2) @(posedge clk);
+      core_reset_pulse(CORE_RESET_CYCLES);
+      crc_restart();
+      if (round % 2 == 0) begin
+        expect_read_response(ADDR_COEF_CRC, 32'd0, OKAY, "COEF_CRC read in the first cycle after rst_n");
+      end else begin
+        expect_write_response(ADDR_COEF_CRC, $urandom, 4'hF, OKAY, "COEF_CRC write in the first cycle after rst_n");
+        expect_crc("COEF_CRC after its write in the first cycle after rst_n");
+      end
+      wait_idle("after rst_n");
+      expect_crc("COEF_CRC once IDLE is back");
+      coef_write(32'h1234_5678);
+      expect_register(ADDR_COEF_CRC, 32'hAF6D_87D2, "COEF_CRC after rst_n and 0x12345678");
+    end
+
+    note("COEF_CRC during rst_n");
+    coef_write($urandom);
+    expect_crc("COEF_CRC before rst_n");
+    fork
+      core_reset_pulse(8 * CORE_RESET_CYCLES);
+      begin
+        repeat (4) @(posedge cfg_clk);
+        expect_read_response(ADDR_COEF_CRC, 32'd0, OKAY, "COEF_CRC read during rst_n");
+        coef_refused(32'h1234_5678, "during rst_n");
+        expect_write_response(ADDR_COEF_CRC, $urandom, 4'hF, OKAY, "COEF_CRC write during rst_n");
+        expect_read_response(ADDR_COEF_CRC, 32'd0, OKAY, "COEF_CRC read after its write during rst_n");
+      end
+    join
+    crc_restart();
+    wait_idle("after the long rst_n");
+    coef_write(32'h1234_5678);
+    coef_write(32'h9ABC_DEF0);
+    expect_register(ADDR_COEF_CRC, 32'h8682_9DEB, "COEF_CRC after the long rst_n and the worked example");
+  endtask
+
   // run
 
+  function automatic void split_tests(string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "load": test_load();
+      "extremes": test_extremes();
+      "rows": test_rows();
+      "gaps": test_gaps();
+      "backpressure": test_backpressure();
+      "coef_guard": test_coef_guard();
+      "cfg_reset": test_cfg_reset();
+      "core_reset": test_core_reset();
+      "resets": test_resets();
+      "axi": test_axi();
+      "crc_image": test_crc_image();
+      "crc_restart": test_crc_restart();
+      "crc_refused": test_crc_refused();
+      "crc_decode": test_crc_decode();
+      "crc_core_reset": test_crc_core_reset();
+      "crc_cfg_reset": test_crc_cfg_reset();
+      "crc_first_access": test_crc_first_access();
+      default: fail({"unknown test ", name});
+    endcase
+  endtask
+
   initial begin
     errors = 0;
     cycle = 0;
@@ -1810,6 +2350,7 @@
     ctrl_enable = 0;
     bresp_known = 0;
     rdata_known = 0;
+    crc_remainder = CRC_INITIAL;
     write_offered = 0;
     read_offered = 0;
     core_reset_edges = 0;
@@ -1825,28 +2366,27 @@
     model = new();
     stimulus = new();
 
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    // a run names one test or several separated by commas
+    if (!$value$plusargs("test=%s", run_tests)) run_tests = "workload";
+    split_tests(run_tests);
+    test_name = tests[0];
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
     cycle_limit = 60000;
     note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
 
     start_run();
-    case (test_name)
-      "workload": test_workload();
-      "load": test_load();
-      "extremes": test_extremes();
-      "rows": test_rows();
-      "gaps": test_gaps();
-      "backpressure": test_backpressure();
-      "coef_guard": test_coef_guard();
-      "cfg_reset": test_cfg_reset();
-      "core_reset": test_core_reset();
-      "resets": test_resets();
-      "axi": test_axi();
-      default: fail({"unknown test ", test_name});
-    endcase
-    if (model.pending() > 0) fail($sformatf("%0d accepted beats never left", model.pending()));
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      if (i > 0) begin
+        note("starting after both resets");
+        restart_run();
+      end
+      cycle_limit = cycle + 60000;
+      run_test(test_name);
+      if (model.pending() > 0) fail($sformatf("%0d accepted beats never left", model.pending()));
+    end
+    test_name = run_tests;
     finish_run();
   end
 
