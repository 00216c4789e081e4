// Record FIFO from the core into the serializer clock.
module evc_event_fifo
  import evc_pkg::*;
(
  input  logic                    clk,
  input  logic                    chip_rst_n,
  input  logic                    rst_n,
  input  logic [RECORD_WIDTH-1:0] record_data,
  input  logic                    record_valid,
  output logic                    record_ready,

  input  logic                    clk_tx,
  input  logic                    tx_chip_rst_n,
  input  logic                    tx_rst_n,
  output logic [RECORD_WIDTH-1:0] tx_record_data,
  output logic                    tx_record_valid,
  input  logic                    tx_record_ready
);

  // The core reset asserts only between gated edges, so the write side takes it directly.
  evc_async_fifo #(
    .WIDTH(RECORD_WIDTH),
    .DEPTH(8),
    .READ_RESET_SYNC(1'b1)
  ) u_fifo (
    .wr_clk(clk),
    .wr_chip_rst_n(chip_rst_n),
    .wr_rst_n(rst_n),
    .wr_data(record_data),
    .wr_valid(record_valid),
    .wr_ready(record_ready),
    .rd_clk(clk_tx),
    .rd_chip_rst_n(tx_chip_rst_n),
    .rd_rst_n(tx_rst_n),
    .rd_data(tx_record_data),
    .rd_valid(tx_record_valid),
    .rd_ready(tx_record_ready)
  );

endmodule
