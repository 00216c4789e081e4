// Per-pixel calibration lookup over eight single-port banks, with the ring access port.
module evc_calib
  import evc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    sorted_valid,
  output logic                    sorted_ready,
  input  logic [1:0]              sorted_kind,
  input  logic                    sorted_late,
  input  logic [COARSE_WIDTH-1:0] sorted_drain,
  input  logic [HIT_WIDTH-1:0]    sorted_hit,

  input  logic                    cal_req,
  input  logic                    cal_write,
  input  logic [12:0]             cal_index,
  input  logic [63:0]             cal_wdata,
  output logic                    cal_ack,
  output logic [63:0]             cal_rdata,

  output logic                    calib_valid,
  input  logic                    calib_ready,
  output logic [1:0]              calib_kind,
  output logic                    calib_late,
  output logic [COARSE_WIDTH-1:0] calib_drain,
  output logic [HIT_WIDTH-1:0]    calib_hit,
  output logic [63:0]             calib_coef
);

  localparam int BANKS = 8;

  // INPUT STAGE
  logic                    input_valid;
  logic [1:0]              input_kind;
  logic                    input_late;
  logic [COARSE_WIDTH-1:0] input_drain;
  logic [HIT_WIDTH-1:0]    input_hit;

  // READ STAGE
  logic                    read_valid;
  logic                    read_ring;
  logic                    read_fetch;     // a bank was read for this slot
  logic [2:0]              read_bank;
  logic [1:0]              read_kind;
  logic                    read_late;
  logic [COARSE_WIDTH-1:0] read_drain;
  logic [HIT_WIDTH-1:0]    read_hit;

  // BANK STAGE
  logic [63:0]             bank_data [BANKS];
  logic                    bank_valid;
  logic                    bank_ring;
  logic [2:0]              bank_select;
  logic [1:0]              bank_kind;
  logic                    bank_late;
  logic [COARSE_WIDTH-1:0] bank_drain;
  logic [HIT_WIDTH-1:0]    bank_hit;

  // OUTPUT STAGE
  logic                    output_ring;

  // MACRO PORTS
  logic [BANKS-1:0]        sram_enable;
  logic                    sram_write;
  logic [9:0]              sram_address;
  logic [63:0]             sram_data [BANKS];

  // STALL AND ARBITRATION
  logic        advance;
  logic        ring_done;
  logic        ring_pending;
  logic        ring_take;
  logic        input_take;
  logic        lookup;
  logic [12:0] access_index;

  // Every stage moves together, and a bank is accessed only when they move, so a read that
  // waits at a macro output is never overwritten.
  assign advance = !calib_valid || calib_ready;

  // The ring access runs once per request level and has priority over the lookup.
  assign ring_pending = cal_req && !ring_done;
  assign ring_take = advance && ring_pending;
  assign input_take = advance && !ring_pending;
  assign lookup = input_take && input_valid && input_kind == KIND_HIT;
  assign sorted_ready = !input_valid || input_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_done <= 1'b0;
    end else if (!cal_req) begin
      ring_done <= 1'b0;
    end else if (ring_take) begin
      ring_done <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_kind <= KIND_HIT;
      input_late <= 1'b0;
      input_drain <= '0;
      input_hit <= '0;
    end else if (sorted_ready) begin
      input_valid <= sorted_valid;
      input_kind <= sorted_kind;
      input_late <= sorted_late;
      input_drain <= sorted_drain;
      input_hit <= sorted_hit;
    end
  end

  // BANK ACCESS
  // index = {row[5:0], column[6:0]}
  assign access_index = ring_take ? cal_index : {input_hit[31:26], input_hit[39:33]};
  assign sram_address = access_index[9:0];
  assign sram_write = ring_take && cal_write;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sram_enable[bank] = (ring_take || lookup) && access_index[12:10] == 3'(bank);
    end
  end

  evc_sram_1p u_cal0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[0])
  );

  evc_sram_1p u_cal1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[1])
  );

  evc_sram_1p u_cal2 (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[2])
  );

  evc_sram_1p u_cal3 (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[3])
  );

  evc_sram_1p u_cal4 (
    .clk(clk),
    .enable(sram_enable[4]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[4])
  );

  evc_sram_1p u_cal5 (
    .clk(clk),
    .enable(sram_enable[5]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[5])
  );

  evc_sram_1p u_cal6 (
    .clk(clk),
    .enable(sram_enable[6]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[6])
  );

  evc_sram_1p u_cal7 (
    .clk(clk),
    .enable(sram_enable[7]),
    .write(sram_write),
    .address(sram_address),
    .write_data(cal_wdata),
    .read_data(sram_data[7])
  );

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ring <= 1'b0;
      read_fetch <= 1'b0;
      read_bank <= '0;
      read_kind <= KIND_HIT;
      read_late <= 1'b0;
      read_drain <= '0;
      read_hit <= '0;
    end else if (advance) begin
      read_valid <= input_take && input_valid;
      read_ring <= ring_take;
      read_fetch <= lookup || (ring_take && !cal_write);
      read_bank <= access_index[12:10];
      read_kind <= input_kind;
      read_late <= input_late;
      read_drain <= input_drain;
      read_hit <= input_hit;
    end
  end

  // BANK OUTPUT REGISTERS
  // Only the load enable stands between a macro output and its register, because the read
  // access leaves little more than the wire to the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_data[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (advance && read_fetch && read_bank == 3'(bank)) begin
          bank_data[bank] <= sram_data[bank];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_ring <= 1'b0;
      bank_select <= '0;
      bank_kind <= KIND_HIT;
      bank_late <= 1'b0;
      bank_drain <= '0;
      bank_hit <= '0;
    end else if (advance) begin
      bank_valid <= read_valid;
      bank_ring <= read_ring;
      bank_select <= read_bank;
      bank_kind <= read_kind;
      bank_late <= read_late;
      bank_drain <= read_drain;
      bank_hit <= read_hit;
    end
  end

  // BANK MUX AND OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calib_valid <= 1'b0;
      output_ring <= 1'b0;
      calib_kind <= KIND_HIT;
      calib_late <= 1'b0;
      calib_drain <= '0;
      calib_hit <= '0;
      calib_coef <= '0;
    end else if (advance) begin
      calib_valid <= bank_valid;
      output_ring <= bank_ring;
      calib_kind <= bank_kind;
      calib_late <= bank_late;
      calib_drain <= bank_drain;
      calib_hit <= bank_hit;
      calib_coef <= bank_data[bank_select];
    end
  end

  // A ring slot never presents a beat, so the output stage leaves it after one cycle.
  assign cal_ack = output_ring;
  assign cal_rdata = calib_coef;

endmodule
