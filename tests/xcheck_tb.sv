// Known control outputs of wcb_top after both resets, idle and through a clear
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_NS = 1.111;
  localparam real RING_NS = 10.0;
  localparam int IDLE_CYCLES = 200;
  localparam int CLEAR_CYCLES = 700;
  localparam logic [7:0] CLEAR_REGISTER = 8'h01;

  logic          clk = 0;
  logic          ring_clk = 0;
  logic          rst_n = 1;
  logic          ring_rst_n = 1;
  logic          st_valid = 0;
  logic          st_ready;
  logic [31:0]   st_active = '0;
  logic [1023:0] st_data = '0;
  logic [127:0]  st_mask = '0;
  logic [415:0]  st_addr = '0;
  logic          st_idle;
  logic [15:0]   rd_req_valid = '0;
  logic [127:0]  rd_req_row = '0;
  logic          rd_ready;
  logic [15:0]   rd_rsp_valid;
  logic [1023:0] rd_rsp_data;
  logic [15:0]   rd_rsp_corr;
  logic [15:0]   rd_rsp_uncorr;
  logic          ring_in_valid = 0;
  logic          ring_in_ready;
  logic [47:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic          ring_out_ready = 1;
  logic [47:0]   ring_out_data;
  logic [8:0]    scan_out;

  wcb_top dut (
    .clk, .rst_n,
    .st_valid, .st_ready, .st_active, .st_data, .st_mask, .st_addr, .st_idle,
    .rd_req_valid, .rd_req_row, .rd_ready, .rd_rsp_valid, .rd_rsp_data, .rd_rsp_corr, .rd_rsp_uncorr,
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_ready, .ring_in_data,
    .ring_out_valid, .ring_out_ready, .ring_out_data,
    .scan_en(1'b0), .scan_in(9'b0), .scan_out
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // Sampling
  // Outputs are sampled on the falling edge, half a cycle after they change.
  logic watching = 0;
  int   errors = 0;
  int   samples = 0;
  int   responses = 0;
  int   ring_packets = 0;
  int   busy_cycles = 0;

  task automatic report(string name, logic [63:0] value);
    if (errors < 10)
      $display("XCHECK %0t: %s is %0h", $realtime, name, value);
    errors++;
  endtask

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(st_ready)) report("st_ready", st_ready);
      if ($isunknown(st_idle)) report("st_idle", st_idle);
      if ($isunknown(rd_ready)) report("rd_ready", rd_ready);
      if ($isunknown(rd_rsp_valid)) report("rd_rsp_valid", rd_rsp_valid);
      if ($isunknown(rd_rsp_corr)) report("rd_rsp_corr", rd_rsp_corr);
      if ($isunknown(rd_rsp_uncorr)) report("rd_rsp_uncorr", rd_rsp_uncorr);
      if ($isunknown(ring_in_ready)) report("ring_in_ready", ring_in_ready);
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
      for (int b = 0; b < 16; b++) begin
        if (rd_rsp_valid[b] === 1'b1) begin
          responses++;
          if ($isunknown(rd_rsp_data[64*b +: 64])) report($sformatf("rd_rsp_data of bank %0d", b), rd_rsp_data[64*b +: 64]);
        end
      end
      if (!rd_ready && !st_ready) busy_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      if ($isunknown(ring_in_ready)) report("ring_in_ready", ring_in_ready);
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        ring_packets++;
        if ($isunknown(ring_out_data)) report("ring_out_data", ring_out_data);
      end
    end
  end

  // Stimulus
  // Assertions in the RTL are held off until both resets have ended, because
  // registers without a reset are unknown until then.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    watching = 1;
    $asserton(0, dut);
    $display("XCHECK resets released at %0t", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);

    // Clear over the ring: write 1 to CLEAR, hop count 0
    @(negedge ring_clk);
    ring_in_data = {1'b1, 1'b0, 4'd0, CLEAR_REGISTER, 32'd1, 2'b00};
    ring_in_valid = 1;
    while (ring_in_ready !== 1'b1) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    $display("XCHECK clear written at %0t", $realtime);

    repeat (CLEAR_CYCLES) @(posedge clk);

    // One read of every bank once the clear has ended
    @(negedge clk);
    rd_req_valid = '1;
    while (rd_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    rd_req_valid = '0;
    repeat (40) @(posedge clk);

    $display("XCHECK samples %0d, responses %0d, ring packets %0d, cycles with both readies low %0d",
             samples, responses, ring_packets, busy_cycles);
    if (responses != 16) begin
      $display("XCHECK expected 16 read responses after the clear, saw %0d", responses);
      errors++;
    end
    if (ring_packets == 0) begin
      $display("XCHECK the CLEAR write never came back on the ring");
      errors++;
    end
    if (busy_cycles < 256) begin
      $display("XCHECK the clear held the readies low for %0d cycles only", busy_cycles);
      errors++;
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
