// Read path of the top: east request register, spine repeaters both ways, east response register
module wcb_read_port
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   hold_next,
  output logic                   ready_q,
  input  logic [BANKS-1:0]       rd_req_valid,
  input  logic [BANKS*8-1:0]     rd_req_row,
  output logic [BANKS-1:0]       rd_rsp_valid,
  output logic [BANKS*64-1:0]    rd_rsp_data,
  output logic [BANKS-1:0]       rd_rsp_corr,
  output logic [BANKS-1:0]       rd_rsp_uncorr,

  output logic [BANKS-1:0]       rq_valid,
  output logic [BANKS*8-1:0]     rq_row,
  input  logic [BANKS-1:0]       rs_valid,
  input  logic [BANKS*64-1:0]    rs_data,
  input  logic [BANKS-1:0]       rs_corr,
  input  logic [BANKS-1:0]       rs_uncorr
);

  logic [BANKS-1:0]       east_valid;
  logic [BANKS*8-1:0]     east_row;
  logic [BANKS-1:0]       east_load;
  logic                   east_clk;
  logic                   spine_req_clk;

  logic [BANKS-1:0]       spine_valid;
  logic [BANKS-1:0]       spine_corr;
  logic [BANKS-1:0]       spine_uncorr;
  logic [PARTS-1:0]       spine_clk;
  logic [PARTS-1:0]       out_clk;

  // Requests
  assign east_load = rd_req_valid & {BANKS{ready_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      east_valid <= '0;
      rq_valid <= '0;
    end else begin
      ready_q <= ~hold_next;
      east_valid <= east_load;
      rq_valid <= east_valid;
    end
  end

  wcb_clock_gate u_east_gate (
    .clk(clk),
    .enable(|east_load),
    .scan_en(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_row <= rd_req_row;
  end

  wcb_clock_gate u_spine_req_gate (
    .clk(clk),
    .enable(|east_valid),
    .scan_en(scan_en),
    .gated_clk(spine_req_clk)
  );

  always_ff @(posedge spine_req_clk) begin
    rq_row <= east_row;
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
      spine_corr <= '0;
      spine_uncorr <= '0;
      rd_rsp_valid <= '0;
      rd_rsp_corr <= '0;
      rd_rsp_uncorr <= '0;
    end else begin
      spine_valid <= rs_valid;
      spine_corr <= rs_corr & rs_valid;
      spine_uncorr <= rs_uncorr & rs_valid;
      rd_rsp_valid <= spine_valid;
      rd_rsp_corr <= spine_corr;
      rd_rsp_uncorr <= spine_uncorr;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    wcb_clock_gate u_spine_gate (
      .clk(clk),
      .enable(|rs_valid[2*p +: 2]),
      .scan_en(scan_en),
      .gated_clk(spine_clk[p])
    );

    logic [127:0] spine_slice;
    logic [127:0] out_slice;

    always_ff @(posedge spine_clk[p]) begin
      spine_slice <= rs_data[128*p +: 128];
    end

    wcb_clock_gate u_out_gate (
      .clk(clk),
      .enable(|spine_valid[2*p +: 2]),
      .scan_en(scan_en),
      .gated_clk(out_clk[p])
    );

    always_ff @(posedge out_clk[p]) begin
      out_slice <= spine_slice;
    end

    assign rd_rsp_data[128*p +: 128] = out_slice;
  end

endmodule
