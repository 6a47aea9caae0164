// Ring configuration brought into the core clock, with the injection arm as a pulse.
// The fields are quasi-static, so a plain synchronizer per bit is enough. The arm
// request is answered by its own synchronized copy, which needs no reset. The arm
// pulse is registered once more before the bank decode, so that a bank field that
// resolves one cycle after the request still arms the right bank.
module wcb_config_sync
  import wcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ring_corr_en,
  input  logic [4:0]           ring_drain_threshold,
  input  logic [3:0]           ring_inj_bank,
  input  logic [6:0]           ring_inj_pos0,
  input  logic [6:0]           ring_inj_pos1,
  input  logic                 ring_inj_double,
  input  logic                 ring_arm_req,
  output logic                 arm_ack,

  output logic                 cfg_corr_en,
  output logic [4:0]           cfg_drain_threshold,
  output logic [6:0]           cfg_inj_pos0,
  output logic [6:0]           cfg_inj_pos1,
  output logic                 cfg_inj_double,
  output logic [BANKS-1:0]     cfg_inj_arm
);

  logic [24:0]   config_sync;
  logic          arm_sync;
  logic          arm_seen;
  logic          arm_pulse;

  wcb_sync #(
    .WIDTH(25)
  ) u_sync_config (
    .clk(clk),
    .async_in({ring_corr_en, ring_drain_threshold, ring_inj_bank, ring_inj_pos0, ring_inj_pos1, ring_inj_double}),
    .sync_out(config_sync)
  );

  wcb_sync #(
    .WIDTH(1)
  ) u_sync_arm (
    .clk(clk),
    .async_in(ring_arm_req),
    .sync_out(arm_sync)
  );

  // Configuration registers facing the partitions
  always_ff @(posedge clk) begin
    cfg_corr_en <= config_sync[24];
    cfg_drain_threshold <= config_sync[23:19];
    cfg_inj_pos0 <= config_sync[14:8];
    cfg_inj_pos1 <= config_sync[7:1];
    cfg_inj_double <= config_sync[0];
  end

  // Arm pulse on the rising edge of the request
  assign arm_ack = arm_seen;

  always_ff @(posedge clk) begin
    arm_seen <= arm_sync;
    if (!rst_n) begin
      arm_pulse <= 1'b0;
      cfg_inj_arm <= '0;
    end else begin
      arm_pulse <= arm_sync & ~arm_seen;
      cfg_inj_arm <= {BANKS{arm_pulse}} & (BANKS'(1) << config_sync[18:15]);
    end
  end

endmodule
