`timescale 1ns/1ps

module xcheck_tb;

  // RING FRAMES
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_WRITE_REG = 3'd1;
  localparam logic [2:0] OP_READ_REG = 3'd2;
  localparam logic [12:0] REG_CTRL = 13'h00;
  localparam logic [12:0] REG_ID = 13'h04;
  localparam logic [31:0] ID_VALUE = 32'h45564301;
  localparam logic [63:0] CORE_CLOCK_ENABLE = 64'h1;

  // CLOCKS AND RESET
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic clocks_running = 1'b0;
  logic rst_n = 1'b1;

  always begin
    #5.0;
    if (clocks_running) clk_core = ~clk_core;
  end

  always begin
    #6.25;
    if (clocks_running) clk_ro = ~clk_ro;
  end

  always begin
    #4.0;
    if (clocks_running) clk_tx = ~clk_tx;
  end

  always begin
    #50.0;
    if (clocks_running) clk_cfg = ~clk_cfg;
  end

  // DESIGN
  logic [39:0] hit_data = '0;
  logic        hit_valid = 1'b0;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        hit2_ready;
  logic        hit3_ready;
  logic [31:0] evt_data;
  logic        evt_valid;
  logic        evt_last;
  logic        evt_ready = 1'b1;
  logic        cfg_sdi = 1'b0;
  logic        cfg_stb = 1'b0;
  logic        cfg_sdo;
  logic [7:0]  scan_out;

  argun_evc dut (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .hit0_data(hit_data),
    .hit0_valid(hit_valid),
    .hit0_ready(hit0_ready),
    .hit1_data(hit_data),
    .hit1_valid(hit_valid),
    .hit1_ready(hit1_ready),
    .hit2_data(hit_data),
    .hit2_valid(hit_valid),
    .hit2_ready(hit2_ready),
    .hit3_data(hit_data),
    .hit3_valid(hit_valid),
    .hit3_ready(hit3_ready),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(evt_ready),
    .cfg_sdi(cfg_sdi),
    .cfg_stb(cfg_stb),
    .cfg_sdo(cfg_sdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // UNKNOWN OUTPUTS
  // Sampled every nanosecond from just after the reset asserts, with the clocks still stopped.
  logic checking = 1'b0;
  int   unknown_samples = 0;
  logic [6:0] controls;
  string names [7] = '{"hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready",
                       "evt_valid", "evt_last", "cfg_sdo"};

  assign controls = {hit0_ready, hit1_ready, hit2_ready, hit3_ready, evt_valid, evt_last, cfg_sdo};

  always begin
    #1.0;
    if (checking && $isunknown(controls)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        for (int index = 0; index < 7; index++) begin
          if ($isunknown(controls[6 - index])) begin
            $display("XCHECK unknown %s at %0.1f ns", names[index], $realtime);
          end
        end
      end
    end
  end

  // RING ACCESS
  // Called on a falling clk_cfg edge; returns what the frame shifted out.
  task automatic send_frame(input logic [79:0] frame, output logic [79:0] received);
    for (int index = 79; index >= 0; index--) begin
      received[index] = cfg_sdo;
      cfg_sdi = frame[index];
      cfg_stb = 1'b0;
      @(negedge clk_cfg);
    end
    cfg_stb = 1'b1;
    @(negedge clk_cfg);
    cfg_stb = 1'b0;
    cfg_sdi = 1'b0;
  endtask

  // SEQUENCE
  logic [79:0] shifted_out;
  logic        failed = 1'b0;

  initial begin
    #5.0;
    rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #30.0;
    clocks_running = 1'b1;
    repeat (4) @(posedge clk_cfg);
    #3.3;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    @(negedge clk_cfg);
    send_frame({OP_WRITE_REG, REG_CTRL, CORE_CLOCK_ENABLE}, shifted_out);
    send_frame({OP_READ_REG, REG_ID, 64'd0}, shifted_out);
    send_frame({OP_NOP, 13'd0, 64'd0}, shifted_out);
    if (shifted_out[31:0] !== ID_VALUE) begin
      $display("XCHECK ring read back %h for the ID %h", shifted_out[31:0], ID_VALUE);
      failed = 1'b1;
    end
    repeat (200) @(posedge clk_core);

    if (unknown_samples > 0) begin
      $display("XCHECK %0d samples with an unknown control output", unknown_samples);
      failed = 1'b1;
    end
    if (failed) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("XCHECK FAIL: the sequence did not end");
    $finish;
  end

endmodule
