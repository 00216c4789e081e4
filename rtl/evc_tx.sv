// Splits each record into two serializer words, upper half first.
module evc_tx
  import evc_pkg::*;
(
  input  logic                    clk_tx,
  input  logic                    tx_chip_rst_n,
  input  logic                    tx_rst_n,
  input  logic [RECORD_WIDTH-1:0] record_data,
  input  logic                    record_valid,
  output logic                    record_ready,

  output logic [31:0]             evt_data,
  output logic                    evt_valid,
  output logic                    evt_last,
  input  logic                    evt_ready
);

  logic        tx_open;
  logic        port_open;
  logic        word_valid;
  logic        second_half;
  logic [31:0] word_data;
  logic        word_take;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_load;

  // The tx soft reset can assert in mid-cycle, so it stops the serializer through a
  // synchronizer and clears it on a clock edge. The FIFO read pointer behind record_ready
  // then never sees it change between edges.
  evc_sync u_open_sync (
    .clk(clk_tx),
    .rst_n(tx_chip_rst_n),
    .d(tx_rst_n),
    .q(tx_open)
  );

  // The port closes at once when tx_rst_n asserts, also with clk_tx stopped, and reopens only once
  // the synchronized reset has cleared the serializer, so a word held from before the reset is
  // never offered after it.
  assign port_open = tx_rst_n & tx_open;
  assign evt_valid = word_valid & port_open;

  // WORD SOURCE
  assign word_data = second_half ? record_data[31:0] : record_data[63:32];
  assign word_take = tx_open & record_valid & ~skid_valid;
  assign record_ready = tx_open & ~skid_valid & second_half;

  always_ff @(posedge clk_tx or negedge tx_chip_rst_n) begin
    if (!tx_chip_rst_n) begin
      second_half <= 1'b0;
    end else if (!tx_open) begin
      second_half <= 1'b0;
    end else if (word_take) begin
      second_half <= ~second_half;
    end
  end

  // SKID BUFFER
  // The skid register loads whenever it is empty, so that evt_ready reaches only its valid
  // flop and the output register select, within the short input budget.
  assign output_load = ~(word_valid & tx_open) | evt_ready;

  always_ff @(posedge clk_tx or negedge tx_chip_rst_n) begin
    if (!tx_chip_rst_n) begin
      skid_valid <= 1'b0;
    end else if (!tx_open || output_load) begin
      skid_valid <= 1'b0;
    end else if (word_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_tx or negedge tx_chip_rst_n) begin
    if (!tx_chip_rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (!skid_valid) begin
      skid_data <= word_data;
      skid_last <= second_half;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_tx or negedge tx_chip_rst_n) begin
    if (!tx_chip_rst_n) begin
      word_valid <= 1'b0;
      evt_data <= '0;
      evt_last <= 1'b0;
    end else if (!tx_open) begin
      word_valid <= 1'b0;
      evt_data <= '0;
      evt_last <= 1'b0;
    end else if (output_load) begin
      word_valid <= skid_valid | record_valid;
      evt_data <= skid_valid ? skid_data : word_data;
      evt_last <= skid_valid ? skid_last : second_half;
    end
  end

endmodule
