module wcb_partition
  import wcb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rnd_valid,
  input  logic [127:0]  rnd_sel,
  input  logic [15:0]   rnd_row,
  input  logic [1023:0] rnd_data,
  input  logic [127:0]  rnd_mask,
  output logic [3:0]    crd_return,

  input  logic [1:0]    rq_valid,
  input  logic [15:0]   rq_row,
  output logic [1:0]    rs_valid,
  output logic [127:0]  rs_data,
  output logic [1:0]    rs_corr,
  output logic [1:0]    rs_uncorr,

  input  logic          cfg_corr_en,
  input  logic [4:0]    cfg_drain_threshold,
  input  logic [1:0]    cfg_inj_arm,
  input  logic [6:0]    cfg_inj_pos0,
  input  logic [6:0]    cfg_inj_pos1,
  input  logic          cfg_inj_double,

  output logic [1:0]    evt_valid,
  output logic [1:0]    evt_uncorr,
  output logic [15:0]   evt_row,
  output logic [15:0]   evt_syndrome,

  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

endmodule
