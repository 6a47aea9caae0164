// Write latency of full-row rounds and read latency, measured inside wcb_top
//
// Every round that covers all 8 bytes of its row is followed from its warp's acceptance
// edge A, through its issue edge I at the round register, to its write edge W at the
// bank's SRAM. The bank terms of the write-latency bound are counted from the SRAM port
// itself, so the bank part must hold as an equality and the whole as a bound. Rounds
// written more than WRITE_LIMIT cycles after acceptance are listed with their terms.
`timescale 1ns/1ps
module write_latency_tb;

  localparam real CLK_NS = 1.111;
  localparam real RING_NS = 10.0;
  localparam int BANKS = 16;
  localparam int LANES = 32;
  localparam int MAX_EDGES = 60000;
  localparam int MAX_ROUNDS = 40000;
  localparam int IDLE_LATENCY = 7;
  localparam int WRITE_LIMIT = 10;
  localparam int BEHIND_EIGHT_LATENCY = 14;
  localparam int READ_LATENCY = 8;
  localparam int READ_LIMIT = 10;

  localparam int OP_IDLE = 0;
  localparam int OP_READ = 1;
  localparam int OP_RMW_READ = 2;
  localparam int OP_WRITE = 3;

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
  logic          ring_in_ready;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic [8:0]    scan_out;

  wcb_top dut (
    .clk, .rst_n,
    .st_valid, .st_ready, .st_active, .st_data, .st_mask, .st_addr, .st_idle,
    .rd_req_valid, .rd_req_row, .rd_ready, .rd_rsp_valid, .rd_rsp_data, .rd_rsp_corr, .rd_rsp_uncorr,
    .ring_clk, .ring_rst_n, .ring_in_valid(1'b0), .ring_in_ready, .ring_in_data(48'b0),
    .ring_out_valid, .ring_out_ready(1'b1), .ring_out_data,
    .scan_en(1'b0), .scan_in(9'b0), .scan_out
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // SRAM port and combining entries of every bank
  localparam int DEPTH = wcb_pkg::COMBINE_DEPTH;

  logic [BANKS-1:0]   sram_enable;
  logic [BANKS-1:0]   sram_write;
  logic [BANKS*8-1:0] sram_row;
  logic [BANKS-1:0]   rmw_writing;
  logic [DEPTH-1:0]   entry_allocated [BANKS];
  logic [7:0]         entry_row [BANKS][DEPTH];

  // A write in rmw_phase 4 (RMW_WRITE) is the read-modify-write's own
`define BANK_PORT(b, p, lb) \
  assign sram_enable[b] = dut.u_part``p.u_bank``lb.u_data.enable; \
  assign sram_write[b] = dut.u_part``p.u_bank``lb.u_data.write; \
  assign sram_row[8*b +: 8] = dut.u_part``p.u_bank``lb.u_data.row; \
  assign rmw_writing[b] = dut.u_part``p.u_bank``lb.u_port.rmw_phase == 3'd4; \
  assign entry_allocated[b] = dut.u_part``p.u_bank``lb.u_buffer.allocated; \
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_``b \
    assign entry_row[b][e] = dut.u_part``p.u_bank``lb.u_buffer.entry_row[e]; \
  end

  `BANK_PORT(0, 0, 0)
  `BANK_PORT(1, 0, 1)
  `BANK_PORT(2, 1, 0)
  `BANK_PORT(3, 1, 1)
  `BANK_PORT(4, 2, 0)
  `BANK_PORT(5, 2, 1)
  `BANK_PORT(6, 3, 0)
  `BANK_PORT(7, 3, 1)
  `BANK_PORT(8, 4, 0)
  `BANK_PORT(9, 4, 1)
  `BANK_PORT(10, 5, 0)
  `BANK_PORT(11, 5, 1)
  `BANK_PORT(12, 6, 0)
  `BANK_PORT(13, 6, 1)
  `BANK_PORT(14, 7, 0)
  `BANK_PORT(15, 7, 1)

  // Records
  // Edges are counted from the first rising edge of clk. The monitor samples on the
  // falling edge, when the registers hold what the last rising edge loaded and the
  // SRAM inputs show what the next rising edge will do.
  int edge_count = 0;
  int errors = 0;
  byte port_op [BANKS][MAX_EDGES];
  bit  port_rmw_write [BANKS][MAX_EDGES];
  bit [7:0] port_row [BANKS][MAX_EDGES];
  bit  read_port_edge [BANKS][MAX_EDGES];
  bit  no_credit [BANKS][MAX_EDGES];
  int  issuing_warp [BANKS][MAX_EDGES];
  int  read_due [BANKS][$];
  int  read_latencies [$];

  typedef struct {
    int  warp;
    int  bank;
    int  row;
    int  rank;
    bit  full;
    int  accepted;
    int  issued;
    int  entry;
    int  lower;
  } round_t;

  round_t rounds [MAX_ROUNDS];
  int     round_count = 0;
  int     waiting [BANKS][$];
  int     merging [BANKS][$];
  int     warp_accepted [$];
  int     warp_last_issue [$];
  int     warp_rounds_left [$];

  // +write_limit=N replaces the limit, to give a run in which no round misses it
  int write_limit = WRITE_LIMIT;
  initial void'($value$plusargs("write_limit=%d", write_limit));

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic fail(string text);
    if (errors < 20)
      $display("LATENCY error at edge %0d: %s", edge_count, text);
    errors++;
  endtask

  // Rounds a warp should give, bank by bank, in the order the picker issues them
  task automatic expect_warp(int accepted);
    bit [LANES-1:0] pending;
    int warp;
    int total;
    warp = warp_accepted.size();
    total = 0;
    for (int l = 0; l < LANES; l++)
      pending[l] = st_active[l] && st_mask[4*l +: 4] != 4'h0;
    for (int b = 0; b < BANKS; b++) begin
      int rank;
      rank = 0;
      for (int first = 0; first < LANES; first++) begin
        if (pending[first] && st_addr[13*first + 1 +: 4] == 4'(b)) begin
          int row;
          logic [7:0] bytes;
          row = st_addr[13*first + 5 +: 8];
          bytes = '0;
          for (int l = first; l < LANES; l++) begin
            if (pending[l] && st_addr[13*l + 1 +: 4] == 4'(b) && st_addr[13*l + 5 +: 8] == 8'(row)) begin
              if (st_addr[13*l])
                bytes[7:4] = bytes[7:4] | st_mask[4*l +: 4];
              else
                bytes[3:0] = bytes[3:0] | st_mask[4*l +: 4];
              pending[l] = 0;
            end
          end
          rank++;
          rounds[round_count] = '{warp: warp, bank: b, row: row, rank: rank, full: bytes == 8'hFF,
                                  accepted: accepted, issued: -1, entry: -1, lower: 0};
          waiting[b].push_back(round_count);
          round_count++;
          total++;
        end
      end
    end
    warp_accepted.push_back(accepted);
    warp_last_issue.push_back(-1);
    warp_rounds_left.push_back(total);
  endtask

  always @(negedge clk) begin
    int now;
    now = edge_count;
    if (now + 9 < MAX_EDGES) begin

      // Entry of each round that merged at edge now, and the lower entries allocated then
      for (int b = 0; b < BANKS; b++) begin
        while (merging[b].size() != 0 && rounds[merging[b][0]].issued + 3 == now) begin
          int index;
          index = merging[b].pop_front();
          for (int e = 0; e < DEPTH; e++) begin
            if (entry_allocated[b][e] && entry_row[b][e] == 8'(rounds[index].row)) begin
              rounds[index].entry = e;
              rounds[index].lower = $countones(entry_allocated[b] & ((DEPTH'(1) << e) - DEPTH'(1)));
            end
          end
          if (rounds[index].entry < 0)
            fail($sformatf("bank %0d row %0d has no entry after its merge", b, rounds[index].row));
        end
      end

      // Round register, loaded at edge now
      if (dut.rnd_valid) begin
        for (int b = 0; b < BANKS; b++) begin
          if (|dut.rnd_sel[128*(b/2) + 64*(b%2) +: 64]) begin
            if (waiting[b].size() == 0) begin
              fail($sformatf("bank %0d got a round that no warp asked for", b));
            end else begin
              int index;
              index = waiting[b].pop_front();
              rounds[index].issued = now;
              merging[b].push_back(index);
              issuing_warp[b][now] = rounds[index].warp;
              if (dut.rnd_row[8*b +: 8] != 8'(rounds[index].row))
                fail($sformatf("bank %0d round for row %0d, expected row %0d", b, dut.rnd_row[8*b +: 8], rounds[index].row));
              warp_last_issue[rounds[index].warp] = now;
              warp_rounds_left[rounds[index].warp]--;
            end
          end
        end
      end

      // SRAM port at edge now + 1 and the credit seen by the picker there
      for (int b = 0; b < BANKS; b++) begin
        port_row[b][now + 1] = sram_row[8*b +: 8];
        port_rmw_write[b][now + 1] = sram_write[b] && rmw_writing[b];
        if (!sram_enable[b])
          port_op[b][now + 1] = OP_IDLE;
        else if (sram_write[b])
          port_op[b][now + 1] = OP_WRITE;
        else if (read_port_edge[b][now + 1])
          port_op[b][now + 1] = OP_READ;
        else
          port_op[b][now + 1] = OP_RMW_READ;
        if (read_port_edge[b][now + 1] && port_op[b][now + 1] != OP_READ)
          fail($sformatf("bank %0d: read-port read due at edge %0d is not at the SRAM", b, now + 1));
        no_credit[b][now + 1] = dut.credit_count[5*b +: 5] == 5'd0;
      end

      // Transfers at edge now + 1
      if (st_valid && st_ready)
        expect_warp(now + 1);
      if (rd_ready) begin
        for (int b = 0; b < BANKS; b++) begin
          if (rd_req_valid[b]) begin
            read_port_edge[b][now + 4] = 1;
            read_due[b].push_back(now + 1);
          end
        end
      end

      // Read responses driven at edge now
      for (int b = 0; b < BANKS; b++) begin
        if (rd_rsp_valid[b]) begin
          if (read_due[b].size() == 0) begin
            fail($sformatf("bank %0d response without a read", b));
          end else begin
            int accepted;
            accepted = read_due[b].pop_front();
            read_latencies.push_back(now - accepted);
            if (now - accepted != READ_LATENCY)
              fail($sformatf("bank %0d read accepted at edge %0d answered after %0d cycles", b, accepted, now - accepted));
          end
        end else if (read_due[b].size() != 0 && now - read_due[b][0] > READ_LIMIT) begin
          fail($sformatf("bank %0d read accepted at edge %0d has no response", b, read_due[b][0]));
          void'(read_due[b].pop_front());
        end
      end
    end
  end

  // Stimulus
  task automatic clear_warp();
    st_active = '0;
    st_mask = '0;
    st_addr = '0;
    st_data = '0;
  endtask

  task automatic set_lane(int lane, int bank, int row, int half, logic [3:0] mask);
    st_active[lane] = 1;
    st_addr[13*lane +: 13] = {8'(row), 4'(bank), 1'(half)};
    st_mask[4*lane +: 4] = mask;
    st_data[32*lane +: 32] = $urandom;
  endtask

  task automatic offer_warp();
    st_valid = 1;
    do @(negedge clk); while (st_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    st_valid = 0;
  endtask

  // Unit stride: lane l writes word l of the 32 words from row r on, every bank once
  task automatic unit_stride(int row);
    clear_warp();
    for (int l = 0; l < LANES; l++)
      set_lane(l, l / 2 % BANKS, row, l % 2, 4'hF);
    offer_warp();
  endtask

  // Column: one bank, pairs of lanes fill rows row..row+rows-1 whole
  task automatic column(int bank, int row, int rows = 16);
    clear_warp();
    for (int l = 0; l < 2 * rows; l++)
      set_lane(l, bank, (row + l / 2) % 256, l % 2, 4'hF);
    offer_warp();
  endtask

  // A few lanes with partial masks, leaving rows that drain by read-modify-write
  task automatic partial(int row);
    clear_warp();
    for (int l = 0; l < 8; l++)
      set_lane(l, $urandom_range(BANKS - 1), row + $urandom_range(3), $urandom_range(1), 4'($urandom_range(1, 14)));
    offer_warp();
  endtask

  task automatic random_warp(int rows);
    clear_warp();
    for (int l = 0; l < LANES; l++)
      if ($urandom_range(3) != 0)
        set_lane(l, $urandom_range(BANKS - 1), $urandom_range(rows - 1), $urandom_range(1),
                 $urandom_range(1) ? 4'hF : 4'($urandom_range(1, 15)));
    if (st_active == '0)
      set_lane(0, 0, 0, 0, 4'hF);
    offer_warp();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  int behind_eight = -1;
  bit reads_on = 0;
  int read_percent = 0;
  logic [BANKS-1:0] read_banks = '1;

  always @(posedge clk) begin
    #0.1;
    if (reads_on) begin
      for (int b = 0; b < BANKS; b++) begin
        rd_req_valid[b] <= read_banks[b] && $urandom_range(99) < read_percent;
        rd_req_row[8*b +: 8] <= 8'($urandom_range(7));
      end
    end else begin
      rd_req_valid <= '0;
    end
  end

  initial begin
    foreach (issuing_warp[b, e])
      issuing_warp[b][e] = -1;
    void'($urandom(7));
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1;
    ring_rst_n = 1;
    while (st_ready !== 1'b1) @(posedge clk);
    #0.1;

    // Single warps through idle banks
    for (int i = 0; i < 8; i++) begin
      unit_stride(16 + i);
      idle(40);
    end

    // Back to back to the same and to other rows
    for (int i = 0; i < 12; i++)
      unit_stride(32 + i % 3);
    idle(60);

    // Multi-round warps: columns, then a unit-stride warp behind each
    for (int i = 0; i < 4; i++) begin
      column(i * 3, 64 + 16 * i);
      unit_stride(128 + i);
    end
    idle(80);

    // One full row in bank 1 taken one edge after 8 full rows in bank 0, no reads.
    // st_ready is still 1 at the second edge because the 8-round warp reaches the
    // picker only after it.
    column(0, 96, 8);
    behind_eight = warp_accepted.size();
    column(1, 96, 1);
    idle(80);

    // Partial rows, then full rows over them while they drain
    for (int i = 0; i < 10; i++) begin
      partial(200 + 4 * (i % 3));
      unit_stride(200 + 4 * (i % 3) + $urandom_range(3));
      idle($urandom_range(6));
    end
    idle(80);

    // Reads hold bank 0 while six full rows wait in its entries 0 to 5. A stream of full
    // rows to new rows then keeps taking the lower entries as they free, so the row in
    // entry 5 waits for as long as the stream lasts.
    read_banks = 16'h0001;
    read_percent = 100;
    reads_on = 1;
    idle(2);
    for (int i = 0; i < 6; i++)
      unit_stride(160 + i);
    idle(4);
    reads_on = 0;
    for (int i = 0; i < 40; i++)
      unit_stride(176 + i);
    idle(80);
    read_banks = '1;

    // Reads on the same banks
    read_percent = 30;
    reads_on = 1;
    for (int i = 0; i < 6; i++) begin
      unit_stride(i % 8);
      column($urandom_range(BANKS - 1), 0);
    end
    for (int i = 0; i < 300; i++) begin
      random_warp(8);
      if (i % 50 == 0) read_percent = $urandom_range(10, 60);
    end
    reads_on = 0;
    idle(200);

    report();
    $finish;
  end

  initial begin
    #60us;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

  // Results
  function automatic int count_ops(int bank, int from, int to, int kind);
    int found;
    found = 0;
    for (int e = from; e <= to; e++)
      if (port_op[bank][e] == kind)
        found++;
    return found;
  endfunction

  task automatic report();
    int histogram [int];
    int idle_histogram [int];
    int checked;
    int idle_rounds;
    int worst;
    int worst_round;
    string worst_terms;
    int lower_most;
    int lower_over_entries;
    int lower_from_later;
    int over;
    int idle_worst;
    int behind_latency;

    checked = 0;
    idle_rounds = 0;
    over = 0;
    idle_worst = -1;
    behind_latency = -1;
    worst = -1;
    worst_round = -1;
    lower_most = 0;
    lower_over_entries = 0;
    lower_from_later = 0;
    for (int b = 0; b < BANKS; b++)
      if (waiting[b].size() != 0)
        fail($sformatf("bank %0d: %0d rounds never issued", b, waiting[b].size()));

    for (int index = 0; index < round_count; index++) begin
      round_t r;
      int first_cycle;
      int earlier;
      int credit_wait;
      int merge;
      int written;
      int capture;
      int rmw;
      int reads;
      int writes;
      int rmw_writes;
      int lower_writes;
      int later;
      int bound;
      string terms;
      r = rounds[index];
      if (!r.full || r.issued < 0)
        continue;
      checked++;

      // Picker terms
      first_cycle = r.accepted + 2;
      if (r.warp > 0 && warp_last_issue[r.warp - 1] + 1 > first_cycle)
        first_cycle = warp_last_issue[r.warp - 1] + 1;
      earlier = first_cycle - (r.accepted + 2);
      credit_wait = r.issued - first_cycle - (r.rank - 1);
      for (int e = first_cycle; e < r.issued; e++) begin
        if (issuing_warp[r.bank][e] != r.warp && !no_credit[r.bank][e])
          fail($sformatf("bank %0d row %0d: the picker left it out at edge %0d with a credit", r.bank, r.row, e));
      end
      if (credit_wait < 0)
        fail($sformatf("bank %0d row %0d: issued at %0d, before its turn", r.bank, r.row, r.issued));

      // Bank terms from the SRAM port
      merge = r.issued + 3;
      written = -1;
      for (int e = merge + 2; e < MAX_EDGES && written < 0; e++)
        if (port_op[r.bank][e] == OP_WRITE && port_row[r.bank][e] == r.row)
          written = e;
      if (written < 0) begin
        fail($sformatf("bank %0d row %0d issued at %0d was never written", r.bank, r.row, r.issued));
        continue;
      end
      capture = port_op[r.bank][merge + 1] == OP_WRITE && port_row[r.bank][merge + 1] == r.row;
      rmw = 0;
      for (int e = merge - 2; e <= merge + 1; e++)
        if (port_op[r.bank][e] == OP_RMW_READ && port_row[r.bank][e] == r.row)
          rmw = e + 2 - merge;
      reads = count_ops(r.bank, merge + 2 + capture + rmw, written - 1, OP_READ);
      writes = count_ops(r.bank, merge + 2 + capture + rmw, written - 1, OP_WRITE);
      rmw_writes = 0;
      for (int e = merge + 2 + capture + rmw; e < written; e++)
        if (port_op[r.bank][e] == OP_WRITE && port_rmw_write[r.bank][e])
          rmw_writes++;
      lower_writes = writes - rmw_writes;
      bound = IDLE_LATENCY + (r.rank - 1) + earlier + credit_wait + capture + rmw + reads + writes;
      terms = $sformatf("j-1 %0d, R_earlier %0d, W_credit %0d, D_capture %0d, D_rmw %0d, N_reads %0d, N_rmw %0d, N_lower %0d",
                        r.rank - 1, earlier, credit_wait, capture, rmw, reads, rmw_writes, lower_writes);

      // N_lower: one write for each lower entry allocated at the merge, one more for each later round
      later = 0;
      for (int e = r.issued + 1; e <= written - 6; e++)
        if (issuing_warp[r.bank][e] >= 0)
          later++;
      if (rmw_writes > 1)
        fail($sformatf("bank %0d row %0d: %0d read-modify-write writes ahead of it", r.bank, r.row, rmw_writes));
      if (lower_writes > r.lower + later)
        fail($sformatf("bank %0d row %0d in entry %0d: N_lower %0d above L %0d + N_later %0d", r.bank, r.row,
                       r.entry, lower_writes, r.lower, later));
      if (lower_writes > lower_most)
        lower_most = lower_writes;
      if (lower_writes > DEPTH - 1)
        lower_over_entries++;
      if (lower_writes > r.lower)
        lower_from_later++;

      if (written != r.issued + 5 + capture + rmw + reads + writes)
        fail($sformatf("bank %0d row %0d: I %0d, W %0d, bank part %0d against %0s", r.bank, r.row,
                       r.issued, written, written - r.issued, terms));
      if (written - r.accepted > bound)
        fail($sformatf("bank %0d row %0d: W - A = %0d above its bound %0d (%0s)", r.bank, r.row,
                       written - r.accepted, bound, terms));
      if (bound == IDLE_LATENCY) begin
        idle_rounds++;
        idle_histogram[written - r.accepted]++;
        if (written - r.accepted != IDLE_LATENCY)
          fail($sformatf("bank %0d row %0d through an idle bank written after %0d cycles",
                         r.bank, r.row, written - r.accepted));
        if (written - r.accepted > idle_worst)
          idle_worst = written - r.accepted;
      end

      // Requirement's limit, and the round behind the 8-round warp
      if (written - r.accepted > write_limit) begin
        over++;
        $display("LATENCY over limit: W - A %0d, bank %0d row %0d, A %0d, I %0d, W %0d, %0s",
                 written - r.accepted, r.bank, r.row, r.accepted, r.issued, written, terms);
      end
      if (r.warp == behind_eight) begin
        if (behind_latency >= 0)
          fail("the warp behind the 8-round warp has more than one full row");
        behind_latency = written - r.accepted;
      end
      histogram[written - r.accepted]++;
      if (written - r.accepted > worst) begin
        worst = written - r.accepted;
        worst_round = index;
        worst_terms = $sformatf("bank %0d row %0d, A %0d, I %0d, W %0d, %0s", r.bank, r.row, r.accepted,
                                r.issued, written, terms);
      end
    end

    $display("LATENCY full-row rounds checked: %0d of %0d rounds", checked, round_count);
    $display("LATENCY W - A    rounds");
    foreach (histogram[latency])
      $display("LATENCY %5d  %7d", latency, histogram[latency]);
    $display("LATENCY idle-bank rounds: %0d", idle_rounds);
    foreach (idle_histogram[latency])
      $display("LATENCY idle %5d  %7d", latency, idle_histogram[latency]);
    $display("LATENCY worst: %0d cycles (%0s)", worst, worst_terms);
    $display("LATENCY N_lower: at most %0d, above %0d in %0d rounds, above L in %0d rounds", lower_most, DEPTH - 1,
             lower_over_entries, lower_from_later);
    $display("LATENCY limit: %0d cycles, %0d of %0d full-row rounds above, worst %0d", write_limit, over, checked,
             worst);
    $display("LATENCY idle bank: %0d cycles (%0d rounds)", idle_worst, idle_rounds);
    $display("LATENCY behind an 8-round warp, no reads: %0d cycles", behind_latency);
    if (idle_rounds == 0)
      fail("no round went through an idle bank");
    if (behind_eight < 1 || behind_eight >= warp_accepted.size())
      fail("the warp behind the 8-round warp was not taken");
    else if (warp_accepted[behind_eight] != warp_accepted[behind_eight - 1] + 1)
      fail($sformatf("the warp behind the 8-round warp was taken %0d edges after it",
                     warp_accepted[behind_eight] - warp_accepted[behind_eight - 1]));
    if (behind_latency < 0)
      fail("the round behind the 8-round warp was not measured");
    else if (behind_latency != BEHIND_EIGHT_LATENCY)
      fail($sformatf("the round behind the 8-round warp was written after %0d cycles, not %0d", behind_latency,
                     BEHIND_EIGHT_LATENCY));
    if (checked == 0)
      fail("no full-row round was checked");

    begin
      int read_histogram [int];
      foreach (read_latencies[i])
        read_histogram[read_latencies[i]]++;
      $display("LATENCY reads answered: %0d", read_latencies.size());
      foreach (read_histogram[latency])
        $display("LATENCY read %5d  %7d", latency, read_histogram[latency]);
      if (read_latencies.size() == 0)
        fail("no read was answered");
    end
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL, %0d errors", errors);
  endtask

endmodule
