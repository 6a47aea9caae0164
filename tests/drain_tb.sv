// Partial-row drains of every bank: idle time, every entry position and the drain threshold
`timescale 1ns/1ps
module drain_tb;

  // Partial rows are written over rows that hold a single-bit error in a check bit. A read
  // flags the stored word, so rd_rsp_corr is 1 until the read-modify-write of the drain
  // writes the corrected row, and 0 after it, while the data read back are the same.

  localparam real CLK_NS = 1.111;
  localparam real RING_NS = 10.0;
  localparam int BANKS = 16;
  localparam int DEPTH = 8;
  localparam int IDLE_CYCLES = 16;
  localparam int MERGE_EDGES = 5;
  localparam int SRAM_EDGES = 3;
  localparam int READ_LATENCY = 8;
  localparam int RMW_WRITE_EDGES = 5;
  localparam int RING_SETTLE = 6;
  localparam int INJECT_BIT = 69;

  // A row is still as it was when read at the SRAM up to its last merge plus the idle time
  // plus four, because the earliest read-modify-write writes five edges after it starts.
  localparam int UNDRAINED_EDGES = IDLE_CYCLES + RMW_WRITE_EDGES - 1;

  // Drain time after the last merge, as the interface specification bounds it
  localparam int DRAINED_EDGES = (5 * DEPTH + 12 > 6 * DEPTH + 1) ? 5 * DEPTH + 12 : 6 * DEPTH + 1;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] CLEAR = 8'h01;
  localparam logic [7:0] INJECT = 8'h02;

  // Rows, the same in every bank. Test rows carry the injected error, fillers do not.
  localparam int ROW_IDLE = 10;
  localparam int ROW_ENTRY = 11;
  localparam int ROW_LAST_FIRST = 18;
  localparam int ROW_THRESHOLD = 20;
  localparam int ROW_FILLER = 100;
  localparam int TEST_ROWS = 26;

  logic          clk = 0;
  logic          ring_clk = 0;
  logic          rst_n = 0;
  logic          ring_rst_n = 0;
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
  logic [47:0]   ring_out_data;
  logic [8:0]    scan_out;

  wcb_top dut (
    .clk, .rst_n,
    .st_valid, .st_ready, .st_active, .st_data, .st_mask, .st_addr, .st_idle,
    .rd_req_valid, .rd_req_row, .rd_ready, .rd_rsp_valid, .rd_rsp_data, .rd_rsp_corr, .rd_rsp_uncorr,
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_ready, .ring_in_data,
    .ring_out_valid, .ring_out_ready(1'b1), .ring_out_data,
    .scan_en(1'b0), .scan_in(9'b0), .scan_out
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  int edge_count = 0;
  int errors = 0;

  always @(posedge clk) edge_count++;

  task automatic fail(string text);
    if (errors < 40)
      $error("DRAIN edge %0d: %s", edge_count, text);
    errors++;
  endtask

  // Clock steps
  // Inputs change just after a rising edge, so a value driven after edge E is taken at E + 1.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic until_edge(int target);
    if (edge_count > target)
      fail($sformatf("stimulus planned for edge %0d came too late", target));
    while (edge_count < target)
      step();
  endtask

  // Ring
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int waited;

    @(negedge ring_clk);
    ring_in_data = {write, 1'b0, 4'd0, address, data, 2'b00};
    ring_in_valid = 1;
    waited = 0;
    while (ring_in_ready !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    @(negedge ring_clk);
    ring_in_valid = 0;

    while (ring_out_valid !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("ring access to 0x%02h was not answered", address));
      result = 'x;
      return;
    end
    if (ring_out_data[46] !== 1'b1 || ring_out_data[41:34] !== address)
      fail($sformatf("ring returned %h for the access to 0x%02h", ring_out_data, address));
    result = ring_out_data[33:2];
    @(negedge ring_clk);
  endtask

  // A written value is in effect within 4 ring and 4 core cycles, and arms need 5 ring cycles apart
  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] result;
    ring_access(1, address, data, result);
    repeat (RING_SETTLE) @(negedge ring_clk);
    step();
  endtask

  task automatic set_threshold(int threshold);
    ring_write(CONTROL, 32'(threshold) << 4 | 32'h1);
  endtask

  // Expected rows
  logic [63:0] stored [BANKS][256];

  function automatic logic [63:0] pattern(int bank, int row);
    return {8'(row), 8'(bank), 16'hC35A, 8'(row) ^ 8'h96, 8'(bank) + 8'h21, 16'h5AA5};
  endfunction

  // Store port
  task automatic clear_warp();
    st_active = '0;
    st_mask = '0;
    st_addr = '0;
    st_data = '0;
  endtask

  task automatic set_lane(int lane, int bank, int row, int half, logic [3:0] mask, logic [31:0] word);
    st_active[lane] = 1;
    st_addr[13*lane +: 13] = {8'(row), 4'(bank), 1'(half)};
    st_mask[4*lane +: 4] = mask;
    st_data[32*lane +: 32] = word;
    for (int j = 0; j < 4; j++)
      if (mask[j])
        stored[bank][row][32*half + 8*j +: 8] = word[8*j +: 8];
  endtask

  // Takes the warp at edge_count + 1, where st_ready must be 1
  task automatic offer(output int accepted);
    st_valid = 1;
    accepted = edge_count + 1;
    @(negedge clk);
    if (st_ready !== 1'b1)
      fail("st_ready is not 1 where the stimulus needs a warp taken");
    step();
    st_valid = 0;
  endtask

  // One byte of the row in every bank, a different byte position for each bank
  task automatic partial_warp(int row, int shift, output int accepted);
    clear_warp();
    for (int b = 0; b < BANKS; b++) begin
      int position;
      position = (b + shift) % 8;
      set_lane(b, b, row, position / 4, 4'(1 << (position % 4)), $urandom);
    end
    offer(accepted);
  endtask

  task automatic full_warp(int row);
    int accepted;
    clear_warp();
    for (int l = 0; l < 32; l++) begin
      logic [63:0] value;
      value = pattern(l / 2, row);
      set_lane(l, l / 2, row, l % 2, 4'hF, value[32*(l%2) +: 32]);
    end
    offer(accepted);
  endtask

  task automatic wait_idle(int cycles);
    int waited;
    waited = 0;
    while (st_idle !== 1'b1 && waited < 200) begin
      step();
      waited++;
    end
    if (st_idle !== 1'b1)
      fail("st_idle stays 0");
    repeat (cycles) step();
  endtask

  // Read port
  // A read of every bank's row taken at edge a answers at a + 8. The monitor keeps the
  // last answer per bank and row.
  typedef struct {
    int row;
    int due;
  } read_t;

  read_t       reads [$];
  logic        answer_corr [BANKS][256];
  logic [63:0] answer_data [BANKS][256];
  int          answer_count = 0;

  // Takes a read of the row in every bank at edge a. With st_idle at 1 in the cycle before,
  // the read sees every store taken before it.
  task automatic read_at(int a, int row, bit after_stores = 1);
    until_edge(a - 1);
    if (after_stores && st_idle !== 1'b1)
      fail($sformatf("st_idle is 0 before the read of row %0d", row));
    if (rd_ready !== 1'b1)
      fail("rd_ready is 0 where a read is needed");
    rd_req_valid = '1;
    for (int b = 0; b < BANKS; b++)
      rd_req_row[8*b +: 8] = 8'(row);
    reads.push_back('{row: row, due: a + READ_LATENCY});
    step();
    rd_req_valid = '0;
  endtask

  always @(negedge clk) begin
    if (reads.size() != 0 && reads[0].due == edge_count) begin
      read_t r;
      r = reads.pop_front();
      for (int b = 0; b < BANKS; b++) begin
        if (rd_rsp_valid[b] !== 1'b1)
          fail($sformatf("no response from bank %0d for row %0d", b, r.row));
        else if (rd_rsp_uncorr[b] !== 1'b0)
          fail($sformatf("bank %0d row %0d reads uncorrectable", b, r.row));
        else if (rd_rsp_data[64*b +: 64] !== stored[b][r.row])
          fail($sformatf("bank %0d row %0d reads %h where %h was stored", b, r.row,
                         rd_rsp_data[64*b +: 64], stored[b][r.row]));
        answer_corr[b][r.row] = rd_rsp_corr[b];
        answer_data[b][r.row] = rd_rsp_data[64*b +: 64];
      end
      answer_count++;
    end
  end

  task automatic wait_answers();
    while (reads.size() != 0)
      step();
  endtask

  // Written means drained: the error of the test row is gone
  task automatic expect_row(int row, bit written, string what);
    wait_answers();
    for (int b = 0; b < BANKS; b++)
      if (answer_corr[b][row] !== !written)
        fail($sformatf("partition %0d bank %0d (bank %0d) row %0d: %s", b / 2, b % 2, b, row, what));
  endtask

  // Test rows
  // Each bank is armed in turn, and one unit-stride warp then writes the row into every
  // bank with check bit INJECT_BIT - 64 flipped.
  task automatic inject_row(int row);
    for (int b = 0; b < BANKS; b++)
      ring_write(INJECT, 32'h8000_0000 | 32'(INJECT_BIT) << 4 | 32'(b));
    full_warp(row);
    wait_idle(12);
  endtask

  // Idle drain of one entry
  // The row merges twice, and its idle time counts from the second merge.
  task automatic idle_drain();
    int first;
    int last;
    int read_edge;

    partial_warp(ROW_IDLE, 0, first);
    until_edge(first + 3);
    partial_warp(ROW_IDLE, 3, last);
    last += MERGE_EDGES;
    read_edge = last + UNDRAINED_EDGES - SRAM_EDGES;
    read_at(read_edge, ROW_IDLE);
    expect_row(ROW_IDLE, 0, "partial row written before its idle time");
    read_at(last + DRAINED_EDGES + 1 - SRAM_EDGES + 1, ROW_IDLE);
    expect_row(ROW_IDLE, 1, "idle partial row not written");
    $display("DRAIN idle: row merged at edges %0d and %0d, read for unwritten at SRAM edge %0d and for written after %0d",
             first + MERGE_EDGES, last, read_edge + SRAM_EDGES, last + DRAINED_EDGES + 1);
    wait_idle(IDLE_CYCLES + 8);
  endtask

  // Entries 1 to 6
  // Fillers take the entries below, one warp an edge, and the test row takes the next.
  // Nothing is due before it, so an entry that is due early is drained at once.
  task automatic entry_drain(int entry);
    int accepted;
    int last;
    int row;

    row = ROW_ENTRY + entry - 1;
    for (int e = 0; e < entry; e++)
      partial_warp(ROW_FILLER + e, e, accepted);
    partial_warp(row, entry, accepted);
    last = accepted + MERGE_EDGES;
    read_at(last + UNDRAINED_EDGES - SRAM_EDGES, row);
    expect_row(row, 0, $sformatf("partial row in entry %0d written before its idle time", entry));
    read_at(last + DRAINED_EDGES + 1 - SRAM_EDGES + 1, row);
    expect_row(row, 1, $sformatf("partial row in entry %0d not written", entry));
    wait_idle(IDLE_CYCLES + 8);
  endtask

  // Entry 7
  // Entry 7 is taken only while entries 0 to 6 are allocated, which leaves no free entry
  // and drains at any threshold. The round is therefore timed to merge at the write edge
  // of entry 0's idle drain, which frees entry 0 at that edge and keeps one entry free.
  // Entries 1 to 6 are taken in the six edges before, so none of them is due yet.
  task automatic last_entry_drain();
    int first;
    int accepted;
    int freed;
    int last;
    int row;

    row = ROW_ENTRY + DEPTH - 2;
    partial_warp(ROW_LAST_FIRST, 0, first);
    freed = first + MERGE_EDGES + IDLE_CYCLES + 1 + RMW_WRITE_EDGES;
    until_edge(freed - MERGE_EDGES - DEPTH + 1);
    for (int e = 1; e < DEPTH - 1; e++)
      partial_warp(ROW_FILLER + e, e, accepted);
    partial_warp(row, 7, accepted);
    last = accepted + MERGE_EDGES;
    if (last != freed)
      fail($sformatf("entry 7 round merges at edge %0d, not at the drain edge %0d", last, freed));

    // Entry 0's row has no store in flight, so this read may come while the others are
    read_at(freed + 1 - SRAM_EDGES, ROW_LAST_FIRST, 0);
    expect_row(ROW_LAST_FIRST, 1, "entry 0 not written at the end of its idle time");
    read_at(last + UNDRAINED_EDGES - SRAM_EDGES, row);
    expect_row(row, 0, "partial row in entry 7 written before its idle time");
    read_at(last + DRAINED_EDGES + 2 - SRAM_EDGES + 1, row);
    expect_row(row, 1, "partial row in entry 7 not written");
    wait_idle(IDLE_CYCLES + 8);
  endtask

  // Threshold
  // The rows merge one an edge. With 8 - threshold of them the free entries fall to the
  // threshold at the last merge, and exactly one row must have been written well before
  // the first idle time ends. With one row fewer none may be.
  task automatic threshold_drain(int threshold, int first_row, bit enough);
    int count;
    int accepted;
    int first;
    int last;
    int written;

    count = DEPTH - threshold - (enough ? 0 : 1);
    for (int i = 0; i < count; i++) begin
      partial_warp(first_row + i, i, accepted);
      if (i == 0) first = accepted;
    end
    last = accepted + MERGE_EDGES;
    for (int i = 0; i < count; i++)
      read_at(first + MERGE_EDGES + UNDRAINED_EDGES - SRAM_EDGES - count + 1 + i, first_row + i);
    wait_answers();

    for (int b = 0; b < BANKS; b++) begin
      written = 0;
      for (int i = 0; i < count; i++)
        if (answer_corr[b][first_row + i] === 1'b0)
          written++;
      if (written != (enough ? 1 : 0))
        fail($sformatf("partition %0d bank %0d (bank %0d): %0d of %0d partial rows written at threshold %0d, where %0d was expected",
                       b / 2, b % 2, b, written, count, threshold, enough ? 1 : 0));
    end
    $display("DRAIN threshold %0d: %0d partial rows merged at edges %0d to %0d, read at SRAM edges %0d to %0d",
             threshold, count, first + MERGE_EDGES, last,
             first + MERGE_EDGES + UNDRAINED_EDGES - count + 1, first + MERGE_EDGES + UNDRAINED_EDGES);

    for (int i = 0; i < count; i++)
      read_at(last + DRAINED_EDGES + count + 1 - SRAM_EDGES + 1 + i, first_row + i);
    for (int i = 0; i < count; i++)
      expect_row(first_row + i, 1, $sformatf("partial row not written at threshold %0d", threshold));
    wait_idle(IDLE_CYCLES + 8);
  endtask

  // Stimulus
  logic [31:0] clear_state;
  int          waited;

  initial begin
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < 256; r++)
        stored[b][r] = '0;

    // Resets, then a clear
    #0.1;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    waited = 0;
    while ((st_ready !== 1'b1 || ring_in_ready !== 1'b1) && waited < 200) begin
      step();
      waited++;
    end
    step();
    ring_write(CLEAR, 32'h1);
    waited = 0;
    while (rd_ready !== 1'b1 && waited < 2000) begin
      step();
      waited++;
    end
    ring_access(0, CLEAR, 32'h0, clear_state);
    if (clear_state[1:0] !== 2'b10)
      fail($sformatf("CLEAR reads %h after the clear", clear_state));
    step();

    // Test rows, each read back with its error
    for (int i = 0; i < TEST_ROWS; i++)
      inject_row(ROW_IDLE + i);
    for (int i = 0; i < TEST_ROWS; i++)
      read_at(edge_count + 1, ROW_IDLE + i);
    for (int i = 0; i < TEST_ROWS; i++)
      expect_row(ROW_IDLE + i, 0, "test row does not hold its injected error");
    wait_idle(IDLE_CYCLES + 8);

    // Idle drains at threshold 0
    set_threshold(0);
    idle_drain();
    for (int e = 1; e < DEPTH - 1; e++)
      entry_drain(e);
    last_entry_drain();
    $display("DRAIN entries 0 to %0d read before and after their idle time, %0d errors so far", DEPTH - 1, errors);

    // Threshold drains
    set_threshold(2);
    threshold_drain(2, ROW_THRESHOLD, 0);
    threshold_drain(2, ROW_THRESHOLD + 5, 1);
    set_threshold(5);
    threshold_drain(5, ROW_THRESHOLD + 11, 0);
    threshold_drain(5, ROW_THRESHOLD + 13, 1);

    if (answer_count == 0)
      fail("no read was answered");
    $display("DRAIN %0d reads of all 16 banks answered, %0d errors", answer_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400us;
    $error("DRAIN watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
