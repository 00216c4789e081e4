// Register ring segment on the ring clock, with the ring side of the core handshake.
module evc_ring
  import evc_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        cfg_chip_rst_n,
  input  logic        cfg_rst_n,

  input  logic        cfg_sdi,
  input  logic        cfg_stb,
  output logic        cfg_sdo,

  output logic        core_clk_en,
  output logic        soft_rst_core,
  output logic        soft_rst_ro,
  output logic        soft_rst_tx,
  output logic        soft_rst_cfg,
  output logic        access_pending,

  output logic        core_req,
  output logic        core_write,
  output logic        core_cal,
  output logic [12:0] core_addr,
  output logic [63:0] core_wdata,
  input  logic        core_ack,
  input  logic [63:0] core_rdata
);

  logic [FRAME_WIDTH-1:0] shift;
  logic [2:0]             frame_op;
  logic [12:0]            frame_addr;
  logic [63:0]            frame_data;
  logic [4:0]             control;
  logic                   registers_open;
  logic                   overrun;
  logic                   rdata_valid;
  logic [63:0]            rdata;
  logic                   busy;
  logic                   ack_sync;
  logic [31:0]            read_value;
  logic                   write_reg;
  logic                   read_reg;
  logic                   core_op;
  logic                   launch;
  logic                   complete;

  // SHIFT REGISTER
  always_ff @(posedge clk_cfg or negedge cfg_chip_rst_n) begin
    if (!cfg_chip_rst_n) begin
      shift <= '0;
    end else if (!cfg_stb) begin
      shift <= {shift[FRAME_WIDTH-2:0], cfg_sdi};
    end else if (read_reg) begin
      shift[63:0] <= {32'd0, read_value};
    end
  end

  assign cfg_sdo = shift[FRAME_WIDTH-1];

  // FRAME DECODE
  assign frame_op = shift[79:77];
  assign frame_addr = shift[76:64];
  assign frame_data = shift[63:0];

  // Only a write to CTRL is taken while the register file is held by the ring soft reset.
  assign write_reg = cfg_stb & (frame_op == OP_WRITE_REG);
  assign read_reg = cfg_stb & registers_open & (frame_op == OP_READ_REG);
  assign core_op = cfg_stb & registers_open
                 & (frame_op >= OP_WRITE_CORE) & (frame_op <= OP_READ_CAL);
  assign launch = core_op & ~busy;

  // The request and shift logic follow the soft reset bit through a flop of their own rather
  // than the asynchronous register file reset, which they must not see change between edges.
  always_ff @(posedge clk_cfg or negedge cfg_chip_rst_n) begin
    if (!cfg_chip_rst_n) begin
      registers_open <= 1'b0;
    end else begin
      registers_open <= ~control[4];
    end
  end

  // CTRL
  always_ff @(posedge clk_cfg or negedge cfg_chip_rst_n) begin
    if (!cfg_chip_rst_n) begin
      control <= '0;
    end else if (write_reg && frame_addr == REG_CTRL) begin
      control <= frame_data[4:0];
    end
  end

  assign core_clk_en = control[0];
  assign soft_rst_core = control[1];
  assign soft_rst_ro = control[2];
  assign soft_rst_tx = control[3];
  assign soft_rst_cfg = control[4];

  // READ MUX
  always_comb begin
    case (frame_addr)
      REG_CTRL: read_value = {27'd0, control};
      REG_STATUS: read_value = {29'd0, rdata_valid, overrun, busy};
      REG_RDATA_LO: read_value = rdata[31:0];
      REG_RDATA_HI: read_value = rdata[63:32];
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // CORE HANDSHAKE
  // Request, payload and busy are reset by the chip reset alone, so that the ring soft reset
  // cannot cut an access that the core side has already begun to sample.
  evc_sync u_ack_sync (
    .clk(clk_cfg),
    .rst_n(cfg_chip_rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  assign complete = core_req & ack_sync;

  always_ff @(posedge clk_cfg or negedge cfg_chip_rst_n) begin
    if (!cfg_chip_rst_n) begin
      core_req <= 1'b0;
      busy <= 1'b0;
    end else if (launch) begin
      core_req <= 1'b1;
      busy <= 1'b1;
    end else if (complete) begin
      core_req <= 1'b0;
    end else if (!core_req && !ack_sync) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_chip_rst_n) begin
    if (!cfg_chip_rst_n) begin
      core_write <= 1'b0;
      core_cal <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else if (launch) begin
      core_write <= (frame_op == OP_WRITE_CORE) | (frame_op == OP_WRITE_CAL);
      core_cal <= (frame_op == OP_WRITE_CAL) | (frame_op == OP_READ_CAL);
      core_addr <= frame_addr;
      core_wdata <= frame_data;
    end
  end

  assign access_pending = busy;

  // STATUS AND RDATA
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      overrun <= 1'b0;
    end else if (core_op && busy) begin
      overrun <= 1'b1;
    end else if (write_reg && frame_addr == REG_STATUS) begin
      overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rdata_valid <= 1'b0;
    end else if (launch) begin
      rdata_valid <= 1'b0;
    end else if (complete && !core_write) begin
      rdata_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rdata <= '0;
    end else if (complete && !core_write) begin
      rdata <= core_rdata;
    end
  end

endmodule
