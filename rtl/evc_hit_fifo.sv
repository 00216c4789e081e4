// Hit port FIFO from the column bus clock into the core.
module evc_hit_fifo
  import evc_pkg::*;
(
  input  logic                 clk_ro,
  input  logic                 ro_chip_rst_n,
  input  logic                 port_open,
  input  logic [HIT_WIDTH-1:0] hit_data,
  input  logic                 hit_valid,
  output logic                 hit_ready,

  input  logic                 clk,
  input  logic                 chip_rst_n,
  input  logic                 rst_n,
  output logic [HIT_WIDTH-1:0] head_data,
  output logic                 head_valid,
  input  logic                 head_ready
);

  // The core reset asserts only between gated edges, so the read side takes it directly.
  evc_async_fifo #(
    .WIDTH(HIT_WIDTH),
    .DEPTH(8),
    .READ_RESET_SYNC(1'b0)
  ) u_fifo (
    .wr_clk(clk_ro),
    .wr_chip_rst_n(ro_chip_rst_n),
    .wr_rst_n(port_open),
    .wr_data(hit_data),
    .wr_valid(hit_valid),
    .wr_ready(hit_ready),
    .rd_clk(clk),
    .rd_chip_rst_n(chip_rst_n),
    .rd_rst_n(rst_n),
    .rd_data(head_data),
    .rd_valid(head_valid),
    .rd_ready(head_ready)
  );

endmodule
