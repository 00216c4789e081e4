// Asynchronous FIFO with Gray pointers, write-side storage and a read-side discard request.
module evc_async_fifo #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 8,
  parameter bit READ_RESET_SYNC = 1'b1
) (
  input  logic             wr_clk,
  input  logic             wr_chip_rst_n,
  input  logic             wr_rst_n,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_chip_rst_n,
  input  logic             rd_rst_n,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             rd_ready
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] FULL_MASK = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] gray_to_index(input logic [POINTER_WIDTH-1:0] gray);
    logic [INDEX_WIDTH-1:0] index;
    for (int i = 0; i < INDEX_WIDTH; i++) begin
      index[i] = ^(gray >> i);
    end
    return index;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_increment(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_sync;  // in the read domain
  logic [POINTER_WIDTH-1:0] read_gray_sync;   // in the write domain
  logic [WIDTH-1:0]         storage [DEPTH];
  logic                     discard_pending;  // read side, request to the write side

  // WRITE SIDE
  logic write_open;
  logic discard_seen;
  logic discard_settling;
  logic full;
  logic accept;
  logic write;
  logic [INDEX_WIDTH-1:0] write_index;

  // wr_rst_n closes the write side asynchronously and opens it on a write edge, either as a
  // port flag from a reset synchronizer or as a reset that changes only between write edges.
  assign write_open = wr_rst_n;

  // discard request from the read side, held as pending through reset
  evc_sync #(
    .RESET_VALUE(1'b1)
  ) u_discard_sync (
    .clk(wr_clk),
    .rst_n(wr_chip_rst_n),
    .d(discard_pending),
    .q(discard_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_chip_rst_n) begin
    if (!wr_chip_rst_n) begin
      discard_settling <= 1'b1;
    end else begin
      discard_settling <= discard_seen;
    end
  end

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_read_sync
    evc_sync u_sync (
      .clk(wr_clk),
      .rst_n(wr_chip_rst_n),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  assign full = (write_gray == (read_gray_sync ^ FULL_MASK));
  assign wr_ready = write_open & ~discard_seen & ~discard_settling & ~full;
  assign accept = wr_valid & ~discard_seen & ~discard_settling & ~full;
  assign write = accept & write_open;
  assign write_index = gray_to_index(write_gray);

  // A write side that closes just ahead of an edge may or may not step its pointer. The step is a
  // single Gray bit, and the word is stored whether or not the side is open, so every step that is
  // taken carries its word.
  always_ff @(posedge wr_clk or negedge wr_chip_rst_n) begin
    if (!wr_chip_rst_n) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= gray_increment(write_gray);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_chip_rst_n) begin
    if (!wr_chip_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (accept) begin
      storage[write_index] <= wr_data;
    end
  end

  // READ SIDE
  logic read_open;
  logic closed_seen;
  logic discard;
  logic head_full;
  logic empty;
  logic load;
  logic [INDEX_WIDTH-1:0] read_index;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_write_sync
    evc_sync u_sync (
      .clk(rd_clk),
      .rst_n(rd_chip_rst_n),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  if (READ_RESET_SYNC) begin : g_read_reset_sync
    evc_sync u_open_sync (
      .clk(rd_clk),
      .rst_n(rd_chip_rst_n),
      .d(rd_rst_n),
      .q(read_open)
    );
  end else begin : g_read_reset
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        read_open <= 1'b0;
      end else begin
        read_open <= 1'b1;
      end
    end
  end

  // The discard waits for the first edge at which the side is open again after a reset.
  assign discard = read_open & closed_seen;

  always_ff @(posedge rd_clk or negedge rd_chip_rst_n) begin
    if (!rd_chip_rst_n) begin
      closed_seen <= 1'b1;
    end else if (!read_open) begin
      closed_seen <= 1'b1;
    end else if (discard) begin
      closed_seen <= 1'b0;
    end
  end

  // The request to the write side is set at once by the reset and falls with the discard.
  // It feeds only the write side's synchronizer.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      discard_pending <= 1'b1;
    end else if (discard) begin
      discard_pending <= 1'b0;
    end
  end

  assign empty = (read_gray == write_gray_sync);
  assign load = read_open & ~closed_seen & ~empty & (~head_full | rd_ready);
  assign read_index = gray_to_index(read_gray);

  // Discarding moves the pointer by several steps at once, in the edge that drops the request.
  // The write side waits one more of its cycles after the request falls, so that every bit of
  // its pointer copy has been taken after the move.
  always_ff @(posedge rd_clk or negedge rd_chip_rst_n) begin
    if (!rd_chip_rst_n) begin
      read_gray <= '0;
    end else if (discard) begin
      read_gray <= write_gray_sync;
    end else if (load) begin
      read_gray <= gray_increment(read_gray);
    end
  end

  // HEAD REGISTER
  always_ff @(posedge rd_clk or negedge rd_chip_rst_n) begin
    if (!rd_chip_rst_n) begin
      head_full <= 1'b0;
    end else if (!read_open) begin
      head_full <= 1'b0;
    end else if (load) begin
      head_full <= 1'b1;
    end else if (rd_ready) begin
      head_full <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_chip_rst_n) begin
    if (!rd_chip_rst_n) begin
      rd_data <= '0;
    end else if (load) begin
      rd_data <= storage[read_index];
    end
  end

  assign rd_valid = head_full & read_open;

endmodule
