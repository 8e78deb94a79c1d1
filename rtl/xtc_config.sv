// Configuration registers

module xtc_config
  import xtc_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  // AXI4-Lite slave
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  output logic [1:0]              axi_bresp,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  input  logic [11:0]             axi_araddr,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,

  // core levels
  input  logic                    core_idle,
  input  logic                    core_row_error,
  input  logic [2*COEF_WIDTH-1:0] coef_readback,
  input  logic                    coef_ack,
  output logic                    enable,
  output logic                    row_error_clear,
  output logic                    coef_request,
  output logic [2*COEF_WIDTH-1:0] coef_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] REG_ID = 2'd0;
  localparam logic [1:0] REG_CTRL = 2'd1;
  localparam logic [1:0] REG_STATUS = 2'd2;
  localparam logic [1:0] REG_COEF = 2'd3;

  localparam logic [31:0] ID_VALUE = {16'h5854, 8'h01, 8'(SEGMENTS)};

  // One transaction at a time, writes first
  logic write_ready;
  logic read_ready;
  logic bus_idle;

  assign bus_idle = ~(write_ready | read_ready | axi_bvalid | axi_rvalid | coef_request);
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= bus_idle & axi_awvalid & axi_wvalid;
      read_ready <= bus_idle & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
    end
  end

  // Decode the write at its handshake. The valids are checked again because a
  // master may withdraw them while the reset reaches this block.
  logic       write_handshake;
  logic       write_legal;
  logic [1:0] write_register;
  logic       coef_write;
  logic       coef_start;
  logic       write_done;
  logic       write_error;

  assign write_handshake = write_ready & axi_awvalid & axi_wvalid;
  assign write_legal = (axi_awaddr[11:4] == '0) & (axi_awaddr[1:0] == '0) & (axi_wstrb == 4'hf);
  assign write_register = axi_awaddr[3:2];
  assign coef_write = write_handshake & write_legal & (write_register == REG_COEF);
  assign coef_start = coef_write & core_idle;
  assign write_done = (write_handshake & ~coef_start) | (coef_request & (coef_ack | ~core_idle));
  assign write_error = (write_handshake & (~write_legal | (coef_write & ~core_idle))) | (coef_request & ~core_idle);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      enable <= 1'b0;
    end else if (write_handshake && write_legal && write_register == REG_CTRL) begin
      enable <= axi_wdata[0];
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      row_error_clear <= 1'b0;
    end else begin
      row_error_clear <= write_handshake & write_legal & (write_register == REG_STATUS) & axi_wdata[1];
    end
  end

  // Hand a coefficient word to the core and wait for its two shifts. A core
  // reset drops IDLE, which cancels the request.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      coef_data <= '0;
    end else if (coef_start) begin
      coef_data <= axi_wdata;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      coef_request <= 1'b0;
    end else if (coef_start) begin
      coef_request <= 1'b1;
    end else if (coef_ack || !core_idle) begin
      coef_request <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_done) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Read response
  logic        read_legal;
  logic [1:0]  read_register;
  logic [31:0] read_value;

  assign read_legal = (axi_araddr[11:4] == '0) & (axi_araddr[1:0] == '0);
  assign read_register = axi_araddr[3:2];

  always_comb begin
    case (read_register)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'b0, enable};
      REG_STATUS: read_value = {30'b0, core_row_error, core_idle};
      default: read_value = coef_readback;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else if (read_ready && axi_arvalid) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= read_legal ? RESP_OKAY : RESP_SLVERR;
      axi_rdata <= read_legal ? read_value : '0;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
