// Combining entries of one bank. A round looks its row up among the allocated entries and merges
// into the entry of its row, open or draining, or else allocates the lowest free entry. The port
// captures the lowest open full entry for a direct write, or starts a read-modify-write of a due
// partial entry. Merges after a capture set merged bits, and at the write edge the entry frees
// only if none is set. Otherwise it stays open with just those bytes valid.
module wcb_combine_buffer
  import wcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  cfg_drain_threshold,

  input  logic        round_valid,
  input  logic [7:0]  round_row,
  input  logic [63:0] round_data,
  input  logic [7:0]  round_bytes,
  output logic [1:0]  crd_return,

  input  logic [7:0]  read_row,
  output logic [63:0] lookup_data,
  output logic [7:0]  lookup_bytes,

  output logic        full_ready,
  output logic [7:0]  full_capture_row,
  output logic [63:0] full_capture_data,
  output logic        rmw_due,
  output logic [7:0]  rmw_start_row,
  output logic [63:0] rmw_entry_data,
  output logic [7:0]  rmw_entry_bytes,

  input  logic        full_capture,
  input  logic        rmw_start,
  input  logic        rmw_capture,
  input  logic        write_valid
);

  localparam int DEPTH = COMBINE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int IDLE_BITS = $clog2(IDLE_DRAIN_CYCLES + 1);

  // Lowest set bit of a request vector
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] request);
    lowest = request & (~request + DEPTH'(1));
  endfunction

  // Entry state
  logic [DEPTH-1:0]     allocated;
  logic [DEPTH-1:0]     draining;
  logic [7:0]           entry_row [DEPTH];
  logic [63:0]          entry_data [DEPTH];
  logic [7:0]           entry_valid [DEPTH];
  logic [7:0]           entry_merged [DEPTH];
  logic [IDLE_BITS-1:0] entry_idle [DEPTH];
  logic [COUNT_BITS-1:0] allocated_count;

  // Drain bookkeeping, one-hot by entry
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] rmw_slot;
  logic [DEPTH-2:0] rmw_last;

  // Round lookup
  logic [DEPTH-1:0] round_hit;
  logic             round_miss;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] merge;
  logic [DEPTH-1:0] alloc;

  for (genvar e = 0; e < DEPTH; e++) begin : g_round_hit
    assign round_hit[e] = allocated[e] & (entry_row[e] == round_row);
  end

  assign round_miss = ~|round_hit;
  assign free_first = lowest(~allocated);
  assign merge = {DEPTH{round_valid}} & round_hit;
  assign alloc = {DEPTH{round_valid & round_miss}} & free_first;

  // Drain candidates
  logic [DEPTH-1:0]      open_full;
  logic [DEPTH-1:0]      due;
  logic [DEPTH-1:0]      full_choice;
  logic [DEPTH-1:0]      rmw_choice;
  logic [DEPTH-1:0]      rmw_later;
  logic [DEPTH-1:0]      due_later;
  logic [COUNT_BITS-1:0] free_count;
  logic                  pressure;

  assign free_count = COUNT_BITS'(DEPTH) - allocated_count;
  assign pressure = 5'(free_count) <= cfg_drain_threshold;

  for (genvar e = 0; e < DEPTH; e++) begin : g_candidate
    logic idle_expired;

    assign idle_expired = entry_idle[e] >= IDLE_BITS'(IDLE_DRAIN_CYCLES);
    assign open_full[e] = allocated[e] & ~draining[e] & (&entry_valid[e]);
    assign due[e] = allocated[e] & ~draining[e] & ~(&entry_valid[e]) & (pressure | idle_expired);
  end

  // Partial drains take turns after the last one started, so that an entry that keeps merging
  // cannot hold off the others
  for (genvar e = 0; e < DEPTH; e++) begin : g_later
    if (e == 0) begin : g_first
      assign rmw_later[e] = 1'b0;
    end else begin : g_rest
      assign rmw_later[e] = |rmw_last[e-1:0];
    end
  end

  assign due_later = due & rmw_later;
  assign full_choice = lowest(open_full);
  assign rmw_choice = |due_later ? lowest(due_later) : lowest(due);
  assign full_ready = |open_full;
  assign rmw_due = |due;

  // Entry multiplexers
  always_comb begin
    lookup_data = '0;
    lookup_bytes = '0;
    full_capture_row = '0;
    full_capture_data = '0;
    rmw_start_row = '0;
    rmw_entry_data = '0;
    rmw_entry_bytes = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (allocated[e] && entry_row[e] == read_row) begin
        lookup_data = lookup_data | entry_data[e];
        lookup_bytes = lookup_bytes | entry_valid[e];
      end
      if (full_choice[e]) begin
        full_capture_row = full_capture_row | entry_row[e];
        full_capture_data = full_capture_data | entry_data[e];
      end
      if (rmw_choice[e]) begin
        rmw_start_row = rmw_start_row | entry_row[e];
      end
      if (rmw_slot[e]) begin
        rmw_entry_data = rmw_entry_data | entry_data[e];
        rmw_entry_bytes = rmw_entry_bytes | entry_valid[e];
      end
    end
  end

  // Entry updates
  logic [DEPTH-1:0] capture;
  logic [DEPTH-1:0] start;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] freed;

  assign capture = ({DEPTH{full_capture}} & full_choice) | ({DEPTH{rmw_capture}} & rmw_slot);
  assign start = {DEPTH{rmw_start}} & rmw_choice;
  assign written = {DEPTH{write_valid}} & write_slot;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [7:0] merged_after;
    logic [7:0] merged_kept;
    logic [7:0] row;
    logic       row_clk;

    // A round at the capture edge is not in the captured data, so it counts as merged
    assign merged_after = (capture[e] ? 8'd0 : entry_merged[e]) | ((merge[e] & (draining[e] | capture[e])) ? round_bytes : 8'd0);

    // An entry is never captured at its own write edge, so the write edge can leave the
    // capture out, which keeps the drain choice off the credit path
    assign merged_kept = entry_merged[e] | ((merge[e] & draining[e]) ? round_bytes : 8'd0);
    assign freed[e] = written[e] & ~|merged_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated[e] <= 1'b0;
        draining[e] <= 1'b0;
        entry_valid[e] <= 8'd0;
        entry_merged[e] <= 8'd0;
      end else if (alloc[e]) begin
        allocated[e] <= 1'b1;
        draining[e] <= 1'b0;
        entry_valid[e] <= round_bytes;
        entry_merged[e] <= 8'd0;
      end else if (written[e]) begin
        allocated[e] <= |merged_kept;
        draining[e] <= 1'b0;
        entry_valid[e] <= merged_kept;
        entry_merged[e] <= 8'd0;
      end else begin
        draining[e] <= draining[e] | capture[e] | start[e];
        entry_valid[e] <= entry_valid[e] | (merge[e] ? round_bytes : 8'd0);
        entry_merged[e] <= merged_after;
      end
    end

    // Cycles since the last merge, saturating
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_idle[e] <= '0;
      end else if (alloc[e] | merge[e]) begin
        entry_idle[e] <= '0;
      end else if (entry_idle[e] != IDLE_BITS'(IDLE_DRAIN_CYCLES)) begin
        entry_idle[e] <= entry_idle[e] + IDLE_BITS'(1);
      end
    end

    wcb_clock_gate u_row_gate (
      .clk(clk),
      .enable(alloc[e]),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= round_row;
    end

    assign entry_row[e] = row;

    // Each byte has its own gate, so a merge needs no hold multiplexer
    for (genvar k = 0; k < 8; k++) begin : g_byte
      logic [7:0] value;
      logic       byte_clk;

      wcb_clock_gate u_byte_gate (
        .clk(clk),
        .enable((alloc[e] | merge[e]) & round_bytes[k]),
        .scan_en(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        value <= round_data[8*k +: 8];
      end

      assign entry_data[e][8*k +: 8] = value;
    end
  end

  // Drain slots
  always_ff @(posedge clk) begin
    if (full_capture | rmw_capture) begin
      write_slot <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_start) begin
      rmw_slot <= rmw_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_last <= '0;
    end else if (rmw_start) begin
      rmw_last <= rmw_choice[DEPTH-2:0];
    end
  end

  // Credits and count
  logic round_merged;
  logic entry_freed;

  assign round_merged = round_valid & ~round_miss;
  assign entry_freed = |freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_return <= 2'd0;
      allocated_count <= '0;
    end else begin
      crd_return <= 2'(round_merged) + 2'(entry_freed);
      allocated_count <= allocated_count + COUNT_BITS'(|alloc) - COUNT_BITS'(entry_freed);
    end
  end

`ifndef SYNTHESIS
  // The checks start at the first reset. rst_n comes from flops without a reset pin,
  // which can read high for the first edges while the rest of the state is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Local invariants
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      assert (32'(allocated_count) == $countones(allocated))
        else $error("allocated_count differs from the allocated entries");
      assert (!(round_valid && round_miss) || |free_first)
        else $error("round allocates with no free entry");
      assert ($onehot0(round_hit))
        else $error("two entries hold one row");
      assert ($onehot0(freed))
        else $error("two entries free at one edge");
      assert (!full_capture || full_ready)
        else $error("full capture with no full entry");
      assert (!rmw_capture || |(rmw_slot & allocated & draining))
        else $error("read-modify-write capture of an entry that is not draining");
      assert (!write_valid || |(write_slot & allocated & draining))
        else $error("write of an entry that is not draining");
      assert (!rmw_start || rmw_due)
        else $error("read-modify-write start with no due entry");
      assert ((written & capture) == 0)
        else $error("entry captured at its own write edge");
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_unique
    for (genvar f = e + 1; f < DEPTH; f++) begin : g_pair
      always_ff @(posedge clk) begin
        if (rst_n === 1'b1 && checks_armed) begin
          assert (!(allocated[e] && allocated[f] && entry_row[e] == entry_row[f]))
            else $error("entries %0d and %0d hold one row", e, f);
        end
      end
    end
  end
`endif

endmodule
