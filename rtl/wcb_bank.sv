// One bank: round register, combining buffer, port control, read path and the two macros
module wcb_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_corr_en,
  input  logic [4:0]  cfg_drain_threshold,
  input  logic        inject_arm,
  input  logic [71:0] inject_flip,

  input  logic        select_valid,
  input  logic [7:0]  select_row,
  input  logic [63:0] select_data,
  input  logic [7:0]  select_bytes,
  output logic [1:0]  crd_return,

  input  logic        request_valid,
  input  logic [7:0]  request_row,
  output logic        rs_valid,
  output logic [63:0] rs_data,
  output logic        rs_corr,
  output logic        rs_uncorr,

  output logic        evt_valid,
  output logic        evt_uncorr,
  output logic [7:0]  evt_row,
  output logic [7:0]  evt_syndrome
);

  // Lane select register
  logic        round_valid;
  logic [7:0]  round_row;
  logic [63:0] round_data;
  logic [7:0]  round_bytes;
  logic        round_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= select_valid;
    end
  end

  wcb_clock_gate u_round_gate (
    .clk(clk),
    .enable(select_valid),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_row <= select_row;
    round_data <= select_data;
    round_bytes <= select_bytes;
  end

  // Buffer and port
  logic [7:0]  read_row;
  logic [63:0] lookup_data;
  logic [7:0]  lookup_bytes;
  logic        full_ready;
  logic [7:0]  full_capture_row;
  logic [63:0] full_capture_data;
  logic        full_capture;
  logic        rmw_due;
  logic [7:0]  rmw_start_row;
  logic [63:0] rmw_entry_data;
  logic [7:0]  rmw_entry_bytes;
  logic        rmw_start;
  logic        rmw_capture;
  logic        write_valid;
  logic        rmw_data_valid;
  logic [63:0] rmw_data;
  logic        rmw_uncorrectable;
  logic        read_issue;
  logic        rmw_issue;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_row;
  logic [63:0] sram_write_data;
  logic [7:0]  sram_write_check;
  logic [63:0] sram_read_data;
  logic [7:0]  sram_read_check;

  wcb_combine_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_drain_threshold(cfg_drain_threshold),
    .round_valid(round_valid),
    .round_row(round_row),
    .round_data(round_data),
    .round_bytes(round_bytes),
    .crd_return(crd_return),
    .read_row(read_row),
    .lookup_data(lookup_data),
    .lookup_bytes(lookup_bytes),
    .full_ready(full_ready),
    .full_capture_row(full_capture_row),
    .full_capture_data(full_capture_data),
    .rmw_due(rmw_due),
    .rmw_start_row(rmw_start_row),
    .rmw_entry_data(rmw_entry_data),
    .rmw_entry_bytes(rmw_entry_bytes),
    .full_capture(full_capture),
    .rmw_start(rmw_start),
    .rmw_capture(rmw_capture),
    .write_valid(write_valid)
  );

  wcb_bank_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_row(request_row),
    .read_row(read_row),
    .inject_arm(inject_arm),
    .inject_flip(inject_flip),
    .full_ready(full_ready),
    .full_capture_row(full_capture_row),
    .full_capture_data(full_capture_data),
    .full_capture(full_capture),
    .rmw_due(rmw_due),
    .rmw_start_row(rmw_start_row),
    .rmw_entry_data(rmw_entry_data),
    .rmw_entry_bytes(rmw_entry_bytes),
    .rmw_start(rmw_start),
    .rmw_capture(rmw_capture),
    .rmw_data_valid(rmw_data_valid),
    .rmw_data(rmw_data),
    .rmw_uncorrectable(rmw_uncorrectable),
    .write_valid(write_valid),
    .read_issue(read_issue),
    .rmw_issue(rmw_issue),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_row(sram_row),
    .sram_write_data(sram_write_data),
    .sram_write_check(sram_write_check)
  );

  // Macros
  wcb_sram_data u_data (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .row(sram_row),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  wcb_sram_check u_check (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .row(sram_row),
    .write_check(sram_write_check),
    .read_check(sram_read_check)
  );

  // Read path
  wcb_read_merge u_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_corr_en(cfg_corr_en),
    .read_issue(read_issue),
    .rmw_issue(rmw_issue),
    .sram_row(sram_row),
    .lookup_data(lookup_data),
    .lookup_bytes(lookup_bytes),
    .sram_data(sram_read_data),
    .sram_check(sram_read_check),
    .rmw_data_valid(rmw_data_valid),
    .rmw_data(rmw_data),
    .rmw_uncorrectable(rmw_uncorrectable),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .rs_corr(rs_corr),
    .rs_uncorr(rs_uncorr),
    .evt_valid(evt_valid),
    .evt_uncorr(evt_uncorr),
    .evt_row(evt_row),
    .evt_syndrome(evt_syndrome)
  );

  // Credit balance
  // The picker's credits plus the rounds in the round register and the partition's input
  // register are rebuilt from this bank's ports. The shadow loses one for each round that
  // leaves the input register and gains crd_return. With the returns in flight, the round
  // in the lane select register and the allocated entries it must add up to the depth.
`ifndef SYNTHESIS
  // The checks start at the first reset. rst_n comes from flops without a reset pin,
  // which can read high for the first edges while the rest of the state is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  logic [7:0] credit_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_shadow <= 8'(wcb_pkg::COMBINE_DEPTH);
    end else begin
      credit_shadow <= credit_shadow - 8'(select_valid) + 8'(crd_return);
    end
  end

  credit_balance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    credit_shadow + 8'(crd_return) + 8'(round_valid) + 8'(u_buffer.allocated_count) == 8'(wcb_pkg::COMBINE_DEPTH));
`endif

endmodule
