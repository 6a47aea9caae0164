// Ring reset alone in mid-traffic, with the testbench as the previous and the next node
`timescale 1ns/1ps
module ring_reset_tb;

  localparam real CLK_NS = 1.111;
  localparam real RING_NS = 10.0;
  localparam real STEP_NS = 0.001;
  localparam int LEAD_CYCLES = 12;
  localparam int HOLD_CYCLES = 5;
  localparam int TRAFFIC_CYCLES = 20;
  localparam int DRAIN_CYCLES = 12;
  localparam int LAST_OFFER_EDGE = 3;
  localparam int FIRST_TAKE_EDGE = 5;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] CORR_COUNT = 8'h04;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0021;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;

  localparam int TRAFFIC_MIXED = 0;
  localparam int TRAFFIC_PASSING = 1;
  localparam int TRAFFIC_READS = 2;

  logic          clk = 0;
  logic          ring_clk = 0;
  logic          rst_n = 1;
  logic          ring_rst_n = 1;
  logic          st_ready;
  logic          st_idle;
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
    .st_valid(1'b0), .st_ready, .st_active(32'b0), .st_data(1024'b0), .st_mask(128'b0),
    .st_addr(416'b0), .st_idle,
    .rd_req_valid(16'b0), .rd_req_row(128'b0), .rd_ready, .rd_rsp_valid, .rd_rsp_data,
    .rd_rsp_corr, .rd_rsp_uncorr,
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_ready, .ring_in_data,
    .ring_out_valid, .ring_out_ready, .ring_out_data,
    .scan_en(1'b0), .scan_in(9'b0), .scan_out
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  int errors = 0;

  task automatic fail(string text);
    if (errors < 30)
      $display("RING RESET error at %0t: %s", $realtime, text);
    errors++;
  endtask

  // Packets
  // The data field of every packet holds its sequence number. A read gets its data
  // replaced, so reads also count themselves in the reserved bits, which the node
  // passes through. A read of CORR_COUNT holds the node until the core answers, and
  // the count stays 0 because the core is given no reads.
  int          sequence_number = 0;
  int          read_count = 0;
  int          traffic = TRAFFIC_MIXED;
  logic [47:0] offered [$];

  function automatic logic [47:0] new_packet();
    logic [47:0] packet;
    packet[33:2] = 32'(sequence_number);
    if (traffic == TRAFFIC_READS || (traffic == TRAFFIC_MIXED && $urandom_range(5) == 0)) begin
      packet[47:34] = {1'b0, 1'b0, 4'd0, $urandom_range(1) == 1 ? CORR_COUNT : CONTROL};
      packet[1:0] = 2'(read_count);
      read_count++;
    end else begin
      packet[47] = 1'($urandom_range(1));
      packet[41:34] = 8'($urandom_range(255));
      packet[1:0] = 2'($urandom_range(3));
      if ($urandom_range(7) == 0) begin
        packet[46] = 1'b1;
        packet[45:42] = 4'd0;
      end else begin
        packet[46] = 1'($urandom_range(1));
        packet[45:42] = 4'($urandom_range(15, 1));
      end
    end
    sequence_number++;
    return packet;
  endfunction

  function automatic logic [47:0] forwarded(logic [47:0] packet);
    logic [47:0] result;
    result = packet;
    if (packet[45:42] == 4'd0 && !packet[46]) begin
      result[46] = 1'b1;
      if (!packet[47])
        result[33:2] = packet[41:34] == CONTROL ? CONTROL_RESET : 32'd0;
    end else begin
      result[45:42] = packet[45:42] - 4'd1;
    end
    return result;
  endfunction

  function automatic bit is_access(logic [47:0] packet);
    return packet[45:42] == 4'd0 && !packet[46];
  endfunction

  // Previous and next node
  // Both drive on the falling ring edge, half a cycle away from the edges at which
  // the node samples them.
  bit offering = 0;
  bit taken = 0;
  bit window = 0;
  int ready_mode = READY_HIGH;

  always @(negedge ring_clk) begin
    if (taken) begin
      ring_in_valid = 0;
      taken = 0;
    end
    if (!ring_in_valid && offering) begin
      ring_in_data = new_packet();
      ring_in_valid = 1;
      offered.push_back(ring_in_data);
    end

    if (!window || ready_mode == READY_HIGH)
      ring_out_ready = 1;
    else if (ready_mode == READY_LOW)
      ring_out_ready = 0;
    else
      ring_out_ready = ~ring_out_ready;
  end

  // Transfers
  logic [47:0] taken_in [$];
  realtime     taken_time [$];
  int          sent_edge [$];
  int          last_sent = -1;
  bit          watching = 0;
  int          ring_edge = 0;
  int          reset_edges = 0;
  int          release_index = -1;
  int          first_after = -1;
  logic [47:0] first_packet_after;
  int          sent_in_reset = 0;

  task automatic take_out(logic [47:0] packet);
    int found;
    found = -1;
    for (int j = last_sent + 1; j < taken_in.size() && found < 0; j++)
      if (forwarded(taken_in[j]) === packet) found = j;
    if (found >= 0) begin
      sent_edge[found] = ring_edge;
      last_sent = found;
      if (!ring_rst_n) sent_in_reset++;
      return;
    end

    // Diagnosis
    // Reads of one register differ only in their 2-bit count, so the packet still held
    // on ring_in is tried first and earlier packets from the latest back.
    for (int j = taken_in.size(); j < offered.size(); j++) begin
      if (forwarded(offered[j]) === packet) begin
        fail($sformatf("packet %0d (%h) sent on, but ring_in never transferred it", offered[j][33:2], packet));
        return;
      end
    end
    for (int j = last_sent; j >= 0; j--) begin
      if (forwarded(taken_in[j]) === packet) begin
        if (sent_edge[j] >= 0)
          fail($sformatf("packet %0d (%h) sent on a second time", taken_in[j][33:2], packet));
        else
          fail($sformatf("packet %0d (%h) sent on out of order", taken_in[j][33:2], packet));
        return;
      end
    end
    for (int j = 0; j < taken_in.size(); j++) begin
      if (!is_access(taken_in[j]) && taken_in[j][33:2] === packet[33:2]) begin
        fail($sformatf("packet %0d sent on as %h where %h was expected", taken_in[j][33:2], packet,
                       forwarded(taken_in[j])));
        return;
      end
    end
    fail($sformatf("ring_out sent %h, which matches no packet offered", packet));
  endtask

  always @(posedge ring_clk) begin
    ring_edge++;
    if (watching) begin
      if (!ring_rst_n)
        reset_edges++;
      else if (reset_edges > 0)
        release_index++;

      // Known handshakes
      if ($isunknown(ring_in_ready)) fail($sformatf("ring_in_ready is %b", ring_in_ready));
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data is %h", ring_out_data));

      // Reset and release
      if (!ring_rst_n && reset_edges > LAST_OFFER_EDGE && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is 1 at ring edge %0d of the reset", reset_edges));
      if (release_index >= 0 && release_index < FIRST_TAKE_EDGE && ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready is 1 at R%0d", release_index));
      if (release_index >= 0 && release_index <= FIRST_TAKE_EDGE && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is 1 at R%0d, before any packet was taken", release_index));

      // Next node
      if (ring_out_valid === 1'b1 && ring_out_ready)
        take_out(ring_out_data);

      // Previous node
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        if (!ring_rst_n)
          fail($sformatf("ring_in transferred packet %0d at ring edge %0d of the reset",
                         ring_in_data[33:2], reset_edges));
        if (release_index >= 0 && first_after < 0) begin
          first_after = release_index;
          first_packet_after = ring_in_data;
        end
        taken_in.push_back(ring_in_data);
        taken_time.push_back($realtime);
        sent_edge.push_back(-1);
        taken = 1;
      end
    end
  end

  // Core
  // The core is given no stores or reads, so both readies must stay 1 through every
  // ring reset.
  bit core_watching = 0;

  always @(posedge clk)
    if (core_watching && (st_ready !== 1'b1 || rd_ready !== 1'b1))
      fail($sformatf("st_ready is %b and rd_ready is %b during the ring cases", st_ready, rd_ready));

  // Reset cases
  int cases_with_drops = 0;
  int cases_sent_in_reset = 0;
  int cases_read_first = 0;

  task automatic run_case(int number, real delay_ns, string phase, int mode, int window_cycles, int kind);
    int      first;
    int      offered_before;
    int      errors_before;
    int      sent;
    int      dropped;
    int      after_release;
    int      last_early_sent;
    realtime fall_time;
    realtime release_time;
    string   mode_name;
    string   first_name;

    first = taken_in.size();
    offered_before = offered.size();
    errors_before = errors;
    mode_name = mode == READY_HIGH ? "high" : mode == READY_LOW ? "low" : "toggling";

    // Traffic, then the next node's mode, then the fall
    @(posedge ring_clk);
    offering = 1;
    ready_mode = mode;
    repeat (LEAD_CYCLES) @(posedge ring_clk);
    window = 1;
    traffic = kind;
    repeat (window_cycles) @(posedge ring_clk);
    #(delay_ns);
    reset_edges = 0;
    release_index = -1;
    first_after = -1;
    sent_in_reset = 0;
    ring_rst_n = 0;
    fall_time = $realtime;

    // Release at a falling ring edge, so that R0 is the next rising one
    repeat (HOLD_CYCLES) @(posedge ring_clk);
    #(RING_NS / 2);
    ring_rst_n = 1;
    release_time = $realtime;
    @(posedge ring_clk);
    window = 0;
    traffic = TRAFFIC_MIXED;

    // Traffic after the release, then drain
    repeat (TRAFFIC_CYCLES) @(posedge ring_clk);
    offering = 0;
    while (ring_in_valid) @(posedge ring_clk);
    repeat (DRAIN_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);

    // Dropped packets
    // A packet may be dropped only if it was in the node at the fall, and no packet
    // taken before the fall and behind it may then be sent on.
    sent = 0;
    dropped = 0;
    after_release = 0;
    last_early_sent = -1;
    for (int j = first; j < taken_in.size(); j++) begin
      if (taken_time[j] > release_time)
        after_release++;
      if (sent_edge[j] >= 0) begin
        sent++;
        if (taken_time[j] < fall_time) last_early_sent = j;
      end else begin
        dropped++;
      end
    end
    for (int j = first; j < taken_in.size(); j++) begin
      if (sent_edge[j] < 0) begin
        if (taken_time[j] > fall_time)
          fail($sformatf("packet %0d, taken after the fall, was never sent on", taken_in[j][33:2]));
        else if (j < last_early_sent)
          fail($sformatf("packet %0d was dropped, but packet %0d taken after it before the fall was sent on",
                         taken_in[j][33:2], taken_in[last_early_sent][33:2]));
      end
    end
    if (after_release == 0)
      fail("no packet was taken after the release");
    else if (first_after != FIRST_TAKE_EDGE)
      fail($sformatf("the first packet after the release was taken at R%0d, not R%0d", first_after, FIRST_TAKE_EDGE));

    if (dropped > 0) cases_with_drops++;
    if (sent_in_reset > 0) cases_sent_in_reset++;
    if (!is_access(first_packet_after))
      first_name = "a passing packet";
    else if (first_packet_after[41:34] == CONTROL)
      first_name = "a read of CONTROL";
    else
      first_name = "a read of CORR_COUNT";
    if (is_access(first_packet_after)) cases_read_first++;
    $display("RING RESET case %0d: fall %.3f ns after a ring edge (%s), ring_out_ready %s and %s from %0d ring edge%s before: offered %0d, transferred %0d, sent on %0d (%0d during the reset), dropped %0d, first after the release %s at R%0d, %0d errors",
             number, delay_ns, phase, mode_name, kind == TRAFFIC_READS ? "reads" : "passing packets",
             window_cycles, window_cycles == 1 ? "" : "s", offered.size() - offered_before,
             taken_in.size() - first, sent, sent_in_reset, dropped, first_name, first_after, errors - errors_before);
  endtask

  // Stimulus
  // Assertions in the RTL are held off until both resets have ended, because
  // registers without a reset are unknown until then.
  real   delays [6];
  string phases [6];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    delays = '{0.01 * RING_NS, 0.25 * RING_NS, 0.50 * RING_NS, 0.75 * RING_NS, 0.99 * RING_NS, RING_NS - STEP_NS};
    phases = '{"1%", "25%", "50%", "75%", "99%", "1 ps before the next edge"};
    $assertoff(0, dut);
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (2) @(negedge clk);
    watching = 1;
    $asserton(0, dut);
    repeat (10) @(posedge ring_clk);
    core_watching = 1;

    for (int mode = READY_HIGH; mode <= READY_TOGGLE; mode++)
      for (int kind = TRAFFIC_PASSING; kind <= TRAFFIC_READS; kind++)
        for (int p = 0; p < 6; p++)
          run_case(12 * mode + 6 * (kind - 1) + p + 1, delays[p], phases[p], mode, 1 + p % 3, kind);

    // Reach of the stimulus
    if (cases_with_drops == 0) fail("no case dropped a packet");
    if (cases_sent_in_reset == 0) fail("no case sent a packet on after the fall");
    if (cases_read_first == 0) fail("no case took a read first after the release");

    $display("RING RESET %0d packets offered, %0d transferred, %0d cases with drops, %0d with packets sent on after the fall, %0d with a read first after the release",
             offered.size(), taken_in.size(), cases_with_drops, cases_sent_in_reset, cases_read_first);
    if (errors == 0)
      $display("RING RESET PASS");
    else
      $display("RING RESET FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("RING RESET FAIL watchdog");
    $finish;
  end

endmodule
