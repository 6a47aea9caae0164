// Partition of two banks: round input register, four lane selects and the banks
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

  // Reset register
  // The spine is too long for rst_n to reach a thousand resets and the SRAM enables in
  // one cycle, so rst_n arrives one edge early and is registered here. The partition's
  // registers take one copy and each bank its own.
  logic       reset_n;
  logic [1:0] bank_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    bank_reset_n <= {2{rst_n}};
  end

  // Round input register
  logic          round_valid;
  logic [127:0]  round_select;
  logic [15:0]   round_row;
  logic [1023:0] round_data;
  logic [127:0]  round_mask;
  logic          round_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= rnd_valid;
    end
  end

  wcb_clock_gate u_round_gate (
    .clk(clk),
    .enable(rnd_valid),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_select <= rnd_sel;
    round_row <= rnd_row;
    round_data <= rnd_data;
    round_mask <= rnd_mask;
  end

  // Configuration register
  logic        corr_en;
  logic [4:0]  drain_threshold;
  logic [1:0]  inject_arm;
  logic [6:0]  inject_pos0;
  logic [6:0]  inject_pos1;
  logic        inject_double;
  logic [71:0] inject_flip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_arm <= 2'd0;
    end else begin
      inject_arm <= cfg_inj_arm;
    end
  end

  always_ff @(posedge clk) begin
    corr_en <= cfg_corr_en;
    drain_threshold <= cfg_drain_threshold;
    inject_pos0 <= cfg_inj_pos0;
    inject_pos1 <= cfg_inj_pos1;
    inject_double <= cfg_inj_double;
  end

  // Positions above 71 flip nothing
  for (genvar i = 0; i < 72; i++) begin : g_flip
    assign inject_flip[i] = (inject_pos0 == 7'(i)) | (inject_double & (inject_pos1 == 7'(i)));
  end

  // Banks
  logic [1:0] bank_crd_return [BANKS_PER_PART];

  for (genvar lb = 0; lb < BANKS_PER_PART; lb++) begin : g_bank
    logic [63:0] select_data;
    logic [7:0]  select_bytes;
    logic        select_valid;

    for (genvar h = 0; h < 2; h++) begin : g_half
      wcb_lane_select u_select (
        .select(round_select[(2*lb+h)*LANES +: LANES]),
        .lane_data(round_data),
        .lane_mask(round_mask),
        .word(select_data[32*h +: 32]),
        .bytes(select_bytes[4*h +: 4])
      );
    end

    assign select_valid = round_valid & |round_select[2*lb*LANES +: 2*LANES];
    assign crd_return[2*lb +: 2] = bank_crd_return[lb];
  end

  wcb_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_reset_n[0]),
    .scan_en(scan_en),
    .cfg_corr_en(corr_en),
    .cfg_drain_threshold(drain_threshold),
    .inject_arm(inject_arm[0]),
    .inject_flip(inject_flip),
    .select_valid(g_bank[0].select_valid),
    .select_row(round_row[7:0]),
    .select_data(g_bank[0].select_data),
    .select_bytes(g_bank[0].select_bytes),
    .crd_return(bank_crd_return[0]),
    .request_valid(rq_valid[0]),
    .request_row(rq_row[7:0]),
    .rs_valid(rs_valid[0]),
    .rs_data(rs_data[63:0]),
    .rs_corr(rs_corr[0]),
    .rs_uncorr(rs_uncorr[0]),
    .evt_valid(evt_valid[0]),
    .evt_uncorr(evt_uncorr[0]),
    .evt_row(evt_row[7:0]),
    .evt_syndrome(evt_syndrome[7:0])
  );

  wcb_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_reset_n[1]),
    .scan_en(scan_en),
    .cfg_corr_en(corr_en),
    .cfg_drain_threshold(drain_threshold),
    .inject_arm(inject_arm[1]),
    .inject_flip(inject_flip),
    .select_valid(g_bank[1].select_valid),
    .select_row(round_row[15:8]),
    .select_data(g_bank[1].select_data),
    .select_bytes(g_bank[1].select_bytes),
    .crd_return(bank_crd_return[1]),
    .request_valid(rq_valid[1]),
    .request_row(rq_row[15:8]),
    .rs_valid(rs_valid[1]),
    .rs_data(rs_data[127:64]),
    .rs_corr(rs_corr[1]),
    .rs_uncorr(rs_uncorr[1]),
    .evt_valid(evt_valid[1]),
    .evt_uncorr(evt_uncorr[1]),
    .evt_row(evt_row[15:8]),
    .evt_syndrome(evt_syndrome[15:8])
  );

  // Chains are stitched in layout
  logic unused_scan;

  assign unused_scan = &scan_in;
  assign scan_out = 4'd0;

endmodule
