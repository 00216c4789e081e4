module mutant_energy_unit
  import evc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     soft_rst,

  input  logic                     calib_valid,
  output logic                     calib_ready,
  input  logic [1:0]               calib_kind,
  input  logic                     calib_late,
  input  logic [COARSE_WIDTH-1:0]  calib_drain,
  input  logic [HIT_WIDTH-1:0]     calib_hit,
  input  logic [63:0]              calib_coef,

  output logic                     energy_valid,
  input  logic                     energy_ready,
  output logic [1:0]               energy_kind,
  output logic                     energy_late,
  output logic [COARSE_WIDTH-1:0]  energy_drain,
  output logic [COORD_WIDTH-1:0]   energy_column,
  output logic [COORD_WIDTH-1:0]   energy_row,
  output logic [TOA_WIDTH-1:0]     energy_toa,
  output logic [ENERGY_WIDTH-1:0]  energy_value,
  output logic [MOMENT_WIDTH-1:0]  energy_ex,
  output logic [MOMENT_WIDTH-1:0]  energy_ey,
  output logic                     energy_zero_den
);

  logic core_rst_n;

  // The core reset as the top makes it in the func mode, with the soft-reset request left free
  evc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .soft_rst(soft_rst),
    .test_mode(1'b0),
    .sync_rst_n(core_rst_n)
  );

  evc_energy u_energy (
    .clk(clk),
    .rst_n(core_rst_n),
    .*
  );

endmodule
