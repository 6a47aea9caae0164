// Top level: store port, intake and picker, read path, ring node and eight partitions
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

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Resets
  logic                   rst_sync_n;
  logic                   rst_delay_n;
  logic                   core_rst_n;
  logic                   part_rst_n;
  logic                   ring_rst_sync_n;
  logic                   ring_rst_early_n;
  logic                   ring_domain_rst_n;

  // Write path
  logic                   store_ready;
  logic                   push;
  logic                   pop;
  logic                   waiting_next;
  logic                   empty_next;
  logic                   advance;
  logic                   picker_valid_next;
  logic                   retire_next;
  logic                   multi_next;
  logic [LANES-1:0]       decode_active;
  logic [LANES*4-1:0]     decode_mask;
  logic [LANES*13-1:0]    decode_addr;
  logic [LANES*32-1:0]    head_data;
  logic [LANES*4-1:0]     head_mask;
  logic [LANES-1:0]       pending;
  logic [LANES-1:0]       lane_first;
  logic [BANKS-1:0]       bank_used;
  logic                   multi_round;
  logic [LANES*4-1:0]     lane_bank;
  logic [LANES-1:0]       lane_half;
  logic [LANES*8-1:0]     lane_row;
  logic [PAIRS-1:0]       same_bank;
  logic [PAIRS-1:0]       conflict;
  logic                   rnd_valid;
  logic [PARTS*128-1:0]   rnd_sel;
  logic [BANKS*8-1:0]     rnd_row;
  logic [LANES*32-1:0]    rnd_data;
  logic [LANES*4-1:0]     rnd_mask;
  logic [BANKS*2-1:0]     crd_return;
  logic                   credits_full;
  logic [BANKS*5-1:0]     credit_count;

  // Clear
  logic                   clear_start;
  logic                   clear_busy;
  logic                   clear_busy_next;
  logic                   clear_done;
  logic                   feed_mode;
  logic [ROW_BITS-1:0]    feed_row;

  // Read path
  logic                   read_ready;
  logic [BANKS-1:0]       rq_valid;
  logic [BANKS*8-1:0]     rq_row;
  logic [BANKS-1:0]       rs_valid;
  logic [BANKS*64-1:0]    rs_data;
  logic [BANKS-1:0]       rs_corr;
  logic [BANKS-1:0]       rs_uncorr;

  // Errors and configuration
  logic [BANKS-1:0]       evt_valid;
  logic [BANKS-1:0]       evt_uncorr;
  logic [BANKS*8-1:0]     evt_row;
  logic [BANKS*8-1:0]     evt_syndrome;
  logic [31:0]            corr_count;
  logic [31:0]            uncorr_count;
  logic [31:0]            last_error;
  logic                   cfg_corr_en;
  logic [4:0]             cfg_drain_threshold;
  logic [6:0]             cfg_inj_pos0;
  logic [6:0]             cfg_inj_pos1;
  logic                   cfg_inj_double;
  logic [BANKS-1:0]       cfg_inj_arm;

  // Ring
  logic                   ring_ready;
  logic                   ring_corr_en;
  logic [4:0]             ring_drain_threshold;
  logic [3:0]             ring_inj_bank;
  logic [6:0]             ring_inj_pos0;
  logic [6:0]             ring_inj_pos1;
  logic                   ring_inj_double;
  logic                   ring_arm_req;
  logic                   arm_ack;
  logic                   req_toggle;
  logic                   req_write;
  logic [7:0]             req_addr;
  logic                   req_set;
  logic                   ack_toggle;
  logic [31:0]            core_data;

  // Scan
  logic [PARTS*4-1:0]     part_scan_in;
  logic [PARTS*4-1:0]     part_scan_out;

  // Core reset
  wcb_domain_reset u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .rst_delay_n(rst_delay_n),
    .rst_domain_n(core_rst_n)
  );

  // Spine register of the partitions' reset. It takes the first flop after the
  // synchronizer, not core_rst_n, because each partition registers rst_n once more
  // at its input, so the partitions' own reset still follows core_rst_n by one edge.
  always_ff @(posedge clk) begin
    part_rst_n <= rst_delay_n;
  end

  // Ring reset
  wcb_domain_reset u_ring_reset (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .rst_sync_n(ring_rst_sync_n),
    .rst_delay_n(ring_rst_early_n),
    .rst_domain_n(ring_domain_rst_n)
  );

  // Readies fall with the reset synchronizers
  assign st_ready = store_ready & rst_sync_n;
  assign rd_ready = read_ready & rst_sync_n;
  assign ring_in_ready = ring_ready & ring_rst_sync_n;

  // The synchronizers' outputs reach only the ready ports and their first plain flops.
  // They fall asynchronously, and a register that took one through logic could see it
  // change inside its setup and hold window. The store and read ports take on their ready
  // registers and core_rst_n flushes what they take, and the ring node stops on the first
  // flop of its reset.

  // Store port
  wcb_store_port u_store_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .st_valid(st_valid),
    .st_active(st_active),
    .st_data(st_data),
    .st_mask(st_mask),
    .st_addr(st_addr),
    .ready_q(store_ready),
    .feed_mode(feed_mode),
    .feed_valid(feed_mode),
    .feed_row(feed_row),
    .hold_next(clear_busy_next),
    .pop(pop),
    .picker_valid_next(picker_valid_next),
    .retire_next(retire_next),
    .multi_next(multi_next),
    .push(push),
    .waiting_next(waiting_next),
    .empty_next(empty_next),
    .decode_active(decode_active),
    .decode_mask(decode_mask),
    .decode_addr(decode_addr),
    .head_data(head_data),
    .head_mask(head_mask)
  );

  // Intake
  wcb_intake u_intake (
    .clk(clk),
    .scan_en(scan_en),
    .load(advance),
    .decode_active(decode_active),
    .decode_mask(decode_mask),
    .decode_addr(decode_addr),
    .pending(pending),
    .lane_first(lane_first),
    .bank_used(bank_used),
    .multi_round(multi_round),
    .lane_bank(lane_bank),
    .lane_half(lane_half),
    .lane_row(lane_row),
    .same_bank(same_bank),
    .conflict(conflict)
  );

  // Picker and round register
  wcb_picker u_picker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pending_in(pending),
    .lane_first(lane_first),
    .bank_used_in(bank_used),
    .multi_round_in(multi_round),
    .lane_bank(lane_bank),
    .lane_half(lane_half),
    .lane_row(lane_row),
    .same_bank(same_bank),
    .conflict(conflict),
    .waiting_next(waiting_next),
    .empty_next(empty_next),
    .advance_q(advance),
    .pop(pop),
    .valid_next(picker_valid_next),
    .retire_next(retire_next),
    .multi_next(multi_next),
    .head_data(head_data),
    .head_mask(head_mask),
    .crd_return(crd_return),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel),
    .rnd_row(rnd_row),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .idle_q(st_idle),
    .credits_full_q(credits_full),
    .credit_count(credit_count)
  );

  // Clear sequence
  wcb_clear u_clear (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(clear_start),
    .store_idle(st_idle),
    .credits_full(credits_full),
    .push(push),
    .busy(clear_busy),
    .busy_next(clear_busy_next),
    .done(clear_done),
    .feed_mode(feed_mode),
    .feed_row(feed_row)
  );

  // Read path
  wcb_read_port u_read_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold_next(clear_busy_next),
    .ready_q(read_ready),
    .rd_req_valid(rd_req_valid),
    .rd_req_row(rd_req_row),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_corr(rd_rsp_corr),
    .rd_rsp_uncorr(rd_rsp_uncorr),
    .rq_valid(rq_valid),
    .rq_row(rq_row),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .rs_corr(rs_corr),
    .rs_uncorr(rs_uncorr)
  );

  // Error log
  wcb_error_log u_error_log (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_uncorr(evt_uncorr),
    .evt_row(evt_row),
    .evt_syndrome(evt_syndrome),
    .corr_count(corr_count),
    .uncorr_count(uncorr_count),
    .last_error(last_error)
  );

  // Configuration into the core clock
  wcb_config_sync u_config_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_corr_en(ring_corr_en),
    .ring_drain_threshold(ring_drain_threshold),
    .ring_inj_bank(ring_inj_bank),
    .ring_inj_pos0(ring_inj_pos0),
    .ring_inj_pos1(ring_inj_pos1),
    .ring_inj_double(ring_inj_double),
    .ring_arm_req(ring_arm_req),
    .arm_ack(arm_ack),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .cfg_inj_arm(cfg_inj_arm)
  );

  // Ring node
  wcb_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_rst_early_n(ring_rst_early_n),
    .ring_in_valid(ring_in_valid),
    .in_ready_q(ring_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .corr_en(ring_corr_en),
    .drain_threshold(ring_drain_threshold),
    .inj_bank(ring_inj_bank),
    .inj_pos0(ring_inj_pos0),
    .inj_pos1(ring_inj_pos1),
    .inj_double(ring_inj_double),
    .arm_req(ring_arm_req),
    .arm_ack(arm_ack),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_set(req_set),
    .ack_toggle(ack_toggle),
    .core_data(core_data)
  );

  wcb_ring_core_bridge u_ring_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_set(req_set),
    .ack_toggle(ack_toggle),
    .core_data(core_data),
    .clear_busy(clear_busy),
    .clear_done(clear_done),
    .corr_count(corr_count),
    .uncorr_count(uncorr_count),
    .last_error(last_error),
    .clear_start(clear_start)
  );

  // Scan chains: chain k runs through partition k's four chains, and layout adds the top's segment k behind them
  for (genvar k = 0; k < PARTS; k++) begin : g_scan
    assign part_scan_in[4*k] = scan_in[k];
    assign part_scan_in[4*k+1] = part_scan_out[4*k];
    assign part_scan_in[4*k+2] = part_scan_out[4*k+1];
    assign part_scan_in[4*k+3] = part_scan_out[4*k+2];
    assign scan_out[k] = part_scan_out[4*k+3];
  end

  // The ring chain is stitched in layout
  assign scan_out[8] = 1'b0;

  // Partition 0
  wcb_partition u_part0 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[127:0]),
    .rnd_row(rnd_row[15:0]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[3:0]),
    .rq_valid(rq_valid[1:0]),
    .rq_row(rq_row[15:0]),
    .rs_valid(rs_valid[1:0]),
    .rs_data(rs_data[127:0]),
    .rs_corr(rs_corr[1:0]),
    .rs_uncorr(rs_uncorr[1:0]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[1:0]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[1:0]),
    .evt_uncorr(evt_uncorr[1:0]),
    .evt_row(evt_row[15:0]),
    .evt_syndrome(evt_syndrome[15:0]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[3:0]),
    .scan_out(part_scan_out[3:0])
  );

  // Partition 1
  wcb_partition u_part1 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[255:128]),
    .rnd_row(rnd_row[31:16]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[7:4]),
    .rq_valid(rq_valid[3:2]),
    .rq_row(rq_row[31:16]),
    .rs_valid(rs_valid[3:2]),
    .rs_data(rs_data[255:128]),
    .rs_corr(rs_corr[3:2]),
    .rs_uncorr(rs_uncorr[3:2]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[3:2]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[3:2]),
    .evt_uncorr(evt_uncorr[3:2]),
    .evt_row(evt_row[31:16]),
    .evt_syndrome(evt_syndrome[31:16]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[7:4]),
    .scan_out(part_scan_out[7:4])
  );

  // Partition 2
  wcb_partition u_part2 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[383:256]),
    .rnd_row(rnd_row[47:32]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[11:8]),
    .rq_valid(rq_valid[5:4]),
    .rq_row(rq_row[47:32]),
    .rs_valid(rs_valid[5:4]),
    .rs_data(rs_data[383:256]),
    .rs_corr(rs_corr[5:4]),
    .rs_uncorr(rs_uncorr[5:4]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[5:4]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[5:4]),
    .evt_uncorr(evt_uncorr[5:4]),
    .evt_row(evt_row[47:32]),
    .evt_syndrome(evt_syndrome[47:32]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[11:8]),
    .scan_out(part_scan_out[11:8])
  );

  // Partition 3
  wcb_partition u_part3 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[511:384]),
    .rnd_row(rnd_row[63:48]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[15:12]),
    .rq_valid(rq_valid[7:6]),
    .rq_row(rq_row[63:48]),
    .rs_valid(rs_valid[7:6]),
    .rs_data(rs_data[511:384]),
    .rs_corr(rs_corr[7:6]),
    .rs_uncorr(rs_uncorr[7:6]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[7:6]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[7:6]),
    .evt_uncorr(evt_uncorr[7:6]),
    .evt_row(evt_row[63:48]),
    .evt_syndrome(evt_syndrome[63:48]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[15:12]),
    .scan_out(part_scan_out[15:12])
  );

  // Partition 4
  wcb_partition u_part4 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[639:512]),
    .rnd_row(rnd_row[79:64]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[19:16]),
    .rq_valid(rq_valid[9:8]),
    .rq_row(rq_row[79:64]),
    .rs_valid(rs_valid[9:8]),
    .rs_data(rs_data[639:512]),
    .rs_corr(rs_corr[9:8]),
    .rs_uncorr(rs_uncorr[9:8]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[9:8]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[9:8]),
    .evt_uncorr(evt_uncorr[9:8]),
    .evt_row(evt_row[79:64]),
    .evt_syndrome(evt_syndrome[79:64]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[19:16]),
    .scan_out(part_scan_out[19:16])
  );

  // Partition 5
  wcb_partition u_part5 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[767:640]),
    .rnd_row(rnd_row[95:80]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[23:20]),
    .rq_valid(rq_valid[11:10]),
    .rq_row(rq_row[95:80]),
    .rs_valid(rs_valid[11:10]),
    .rs_data(rs_data[767:640]),
    .rs_corr(rs_corr[11:10]),
    .rs_uncorr(rs_uncorr[11:10]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[11:10]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[11:10]),
    .evt_uncorr(evt_uncorr[11:10]),
    .evt_row(evt_row[95:80]),
    .evt_syndrome(evt_syndrome[95:80]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[23:20]),
    .scan_out(part_scan_out[23:20])
  );

  // Partition 6
  wcb_partition u_part6 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[895:768]),
    .rnd_row(rnd_row[111:96]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[27:24]),
    .rq_valid(rq_valid[13:12]),
    .rq_row(rq_row[111:96]),
    .rs_valid(rs_valid[13:12]),
    .rs_data(rs_data[895:768]),
    .rs_corr(rs_corr[13:12]),
    .rs_uncorr(rs_uncorr[13:12]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[13:12]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[13:12]),
    .evt_uncorr(evt_uncorr[13:12]),
    .evt_row(evt_row[111:96]),
    .evt_syndrome(evt_syndrome[111:96]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[27:24]),
    .scan_out(part_scan_out[27:24])
  );

  // Partition 7
  wcb_partition u_part7 (
    .clk(clk),
    .rst_n(part_rst_n),
    .rnd_valid(rnd_valid),
    .rnd_sel(rnd_sel[1023:896]),
    .rnd_row(rnd_row[127:112]),
    .rnd_data(rnd_data),
    .rnd_mask(rnd_mask),
    .crd_return(crd_return[31:28]),
    .rq_valid(rq_valid[15:14]),
    .rq_row(rq_row[127:112]),
    .rs_valid(rs_valid[15:14]),
    .rs_data(rs_data[1023:896]),
    .rs_corr(rs_corr[15:14]),
    .rs_uncorr(rs_uncorr[15:14]),
    .cfg_corr_en(cfg_corr_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .cfg_inj_arm(cfg_inj_arm[15:14]),
    .cfg_inj_pos0(cfg_inj_pos0),
    .cfg_inj_pos1(cfg_inj_pos1),
    .cfg_inj_double(cfg_inj_double),
    .evt_valid(evt_valid[15:14]),
    .evt_uncorr(evt_uncorr[15:14]),
    .evt_row(evt_row[127:112]),
    .evt_syndrome(evt_syndrome[127:112]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[31:28]),
    .scan_out(part_scan_out[31:28])
  );

  // Credit count per bank
  // The picker's count must follow the rounds it sends and the returns it receives. The
  // partitions check the rest of the balance against their own entries.
`ifndef SYNTHESIS
  // The checks start at the first reset. core_rst_n comes from flops without a reset pin,
  // which can read high for the first edges while the rest of the state is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic bank_round;

    assign bank_round = rnd_valid & (|rnd_sel[64*b +: 64]);

    credit_follows: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_armed)
      $past(core_rst_n) === 1'b1 |->
        credit_count[5*b +: 5] == $past(credit_count[5*b +: 5]) - 5'(bank_round) + 5'($past(crd_return[2*b +: 2])));
  end
`endif

endmodule
