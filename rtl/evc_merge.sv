// Merge of the four hit FIFO heads, oldest coarse time first.
module evc_merge
  import evc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0][HIT_WIDTH-1:0] head_data,
  input  logic [3:0]                head_valid,
  output logic [3:0]                head_ready,
  input  logic [COARSE_WIDTH-1:0]   drain_bin,
  output logic [HIT_WIDTH-1:0]      merged_data,
  output logic                      merged_valid,
  input  logic                      merged_ready,
  output logic                      hit_taken
);

  localparam int PORTS = 4;
  localparam int PORT_WIDTH = $clog2(PORTS);

  typedef logic [COARSE_WIDTH-1:0] coarse_t;

  logic [PORTS-1:0] grant;
  logic             output_load;

  // AGE ORDER
  // Coarse times are ordered on the circle starting half a range behind the
  // drain bin, which keeps the order total across a ToA wrap.
  coarse_t                          reference;
  coarse_t [PORTS-1:0]              coarse;
  logic [PORTS-1:0]                 upper;
  logic [PORTS-1:0][PORTS-1:0]      older;
  logic [PORTS-1:0]                 oldest;

  assign reference = drain_bin ^ {1'b1, {(COARSE_WIDTH - 1){1'b0}}};

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      coarse[port] = head_data[port][TOA_WIDTH-1:BIN_SHIFT];
      upper[port] = coarse[port] >= reference;
    end
    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < PORTS; second++) begin
        if (upper[first] != upper[second]) begin
          older[first][second] = upper[first];
        end else begin
          older[first][second] = coarse[first] < coarse[second];
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      oldest[port] = head_valid[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && head_valid[other] && older[other][port]) begin
          oldest[port] = 1'b0;
        end
      end
    end
  end

  // ROUND ROBIN AMONG EQUAL TIMES
  logic [PORT_WIDTH-1:0] last_grant;
  logic [PORT_WIDTH-1:0] grant_port;
  logic                  grant_valid;

  always_comb begin
    grant_port = last_grant;
    grant_valid = 1'b0;
    for (int step = PORTS; step >= 1; step--) begin
      if (oldest[PORT_WIDTH'(last_grant + PORT_WIDTH'(step))]) begin
        grant_port = PORT_WIDTH'(last_grant + PORT_WIDTH'(step));
        grant_valid = 1'b1;
      end
    end
    grant = '0;
    grant[grant_port] = grant_valid;
  end

  // OUTPUT REGISTER
  assign output_load = !merged_valid || merged_ready;
  assign head_ready = grant & {PORTS{output_load}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_data <= '0;
      last_grant <= '0;
    end else if (output_load) begin
      merged_valid <= grant_valid;
      if (grant_valid) begin
        merged_data <= head_data[grant_port];
        last_grant <= grant_port;
      end
    end
  end

  assign hit_taken = merged_valid && merged_ready;

endmodule
