// Store port: two-entry skid at the west edge, with st_ready from a register.
// A warp stays in its entry until the picker has issued its last round, so the
// head entry holds the lane data of the warp in the picker and the other entry
// holds the next warp. The ready register looks one edge ahead: it is set when
// an entry will be free at the next edge, either now or because the warp in the
// picker retires then, and it is held low while that warp has more than one round left.
module wcb_store_port
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   st_valid,
  input  logic [LANES-1:0]       st_active,
  input  logic [LANES*32-1:0]    st_data,
  input  logic [LANES*4-1:0]     st_mask,
  input  logic [LANES*13-1:0]    st_addr,
  output logic                   ready_q,

  input  logic                   feed_mode,
  input  logic                   feed_valid,
  input  logic [ROW_BITS-1:0]    feed_row,
  input  logic                   hold_next,

  input  logic                   pop,
  input  logic                   picker_valid_next,
  input  logic                   retire_next,
  input  logic                   multi_next,
  output logic                   push,
  output logic                   waiting_next,
  output logic                   empty_next,

  output logic [LANES-1:0]       decode_active,
  output logic [LANES*4-1:0]     decode_mask,
  output logic [LANES*13-1:0]    decode_addr,
  output logic [LANES*32-1:0]    head_data,
  output logic [LANES*4-1:0]     head_mask
);

  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   head;
  logic                   decode_sel;
  logic                   tail;
  logic                   room_next;
  logic                   room_q;

  logic [LANES-1:0]       in_active;
  logic [LANES*4-1:0]     in_mask;
  logic [LANES*13-1:0]    in_addr;

  logic [1:0]             entry_load;
  logic [1:0]             entry_clk;
  logic [LANES-1:0]       entry_active [2];
  logic [LANES*32-1:0]    entry_data [2];
  logic [LANES*4-1:0]     entry_mask [2];
  logic [LANES*13-1:0]    entry_addr [2];
  logic [1:0]             entry_clear;
  logic [1:0]             head_keep;

  // Clear warps replace the port
  always_comb begin
    in_active = st_active | {LANES{feed_mode}};
    in_mask = st_mask | {(LANES*4){feed_mode}};
    for (int l = 0; l < LANES; l++) begin
      in_addr[13*l +: 13] = feed_mode ? {feed_row, l[4:0]} : st_addr[13*l +: 13];
    end
  end

  // Occupancy
  assign push = (st_valid & ready_q) | (feed_valid & room_q);
  assign tail = head ^ count[0];
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign waiting_next = (count_next == 2'd2) | ((count_next == 2'd1) & ~picker_valid_next);
  assign empty_next = (count_next == 2'd0);
  assign room_next = ~multi_next & (~count_next[1] | (picker_valid_next & retire_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      decode_sel <= 1'b0;
      ready_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ pop;
      decode_sel <= head ^ pop ^ picker_valid_next;
      ready_q <= room_next & ~hold_next;
      room_q <= room_next;
    end
  end

  // Entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push & (tail == e[0]);

    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [LANES-1:0]       active;
    logic [LANES*32-1:0]    data;
    logic [LANES*4-1:0]     mask;
    logic [LANES*13-1:0]    addr;
    logic                   clear;

    always_ff @(posedge entry_clk[e]) begin
      active <= in_active;
      data <= st_data;
      clear <= feed_mode;
      mask <= in_mask;
      addr <= in_addr;
    end

    assign entry_active[e] = active;
    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
    assign entry_addr[e] = addr;
    assign entry_clear[e] = clear;
  end

  // Picker warp and next warp
  // Clear warps are zeroed here and not at the entry input, because the clear
  // bit joins the head select and takes no extra gate per bit.
  assign head_keep[0] = ~head & ~entry_clear[0];
  assign head_keep[1] = head & ~entry_clear[1];
  assign head_data = (entry_data[0] & {(LANES*32){head_keep[0]}})
                   | (entry_data[1] & {(LANES*32){head_keep[1]}});
  assign head_mask = entry_mask[head];
  assign decode_active = entry_active[decode_sel];
  assign decode_mask = entry_mask[decode_sel];
  assign decode_addr = entry_addr[decode_sel];

  // Checks
`ifndef SYNTHESIS
  // The checks start at the first reset. rst_n comes from flops without a reset pin,
  // which can read high for the first edges while the rest of the state is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  count_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    count != 2'd3);

  never_overfilled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    push && (count == 2'd2) |-> pop);

  pop_needs_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    pop |-> (count != 2'd0));
`endif

endmodule
