module wcb_top
  import wcb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          st_valid,
  output logic          st_ready,
  input  logic [31:0]   st_active,
  input  logic [1023:0] st_data,
  input  logic [127:0]  st_mask,
  input  logic [415:0]  st_addr,
  output logic          st_idle,

  input  logic [15:0]   rd_req_valid,
  input  logic [127:0]  rd_req_row,
  output logic          rd_ready,
  output logic [15:0]   rd_rsp_valid,
  output logic [1023:0] rd_rsp_data,
  output logic [15:0]   rd_rsp_corr,
  output logic [15:0]   rd_rsp_uncorr,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [47:0]   ring_out_data,

  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

endmodule
