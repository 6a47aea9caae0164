// Round picker, bank credits and the round register.
// Per bank the lowest pending lane wins and every pending lane of its row goes
// with it, and a bank without credit issues nothing. The loop is the pending mask
// alone: with the pair matrices registered, a grant is two AND-OR levels deep.
// The retire signal, which loads the next warp, is a register computed from
// the next rows-left counts and credit bits, never from the grant. In a warp's
// first cycle the rows per bank are counted from the intake's registered first
// bits, and the rows-left register takes over from the next cycle on.
module wcb_picker
  import wcb_pkg::*;
#(
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        pending_in,
  input  logic [BANKS-1:0]        bank_used_in,
  input  logic                    multi_round_in,
  input  logic [LANES*4-1:0]      lane_bank,
  input  logic [LANES-1:0]        lane_half,
  input  logic [LANES-1:0]        lane_first,
  input  logic [LANES*8-1:0]      lane_row,
  input  logic [PAIRS-1:0]        same_bank,
  input  logic [PAIRS-1:0]        conflict,

  input  logic                    waiting_next,
  input  logic                    empty_next,
  output logic                    advance_q,
  output logic                    pop,
  output logic                    valid_next,
  output logic                    retire_next,
  output logic                    multi_next,

  input  logic [LANES*32-1:0]     head_data,
  input  logic [LANES*4-1:0]      head_mask,
  input  logic [BANKS*2-1:0]      crd_return,

  output logic                    rnd_valid,
  output logic [PARTS*128-1:0]    rnd_sel,
  output logic [BANKS*8-1:0]      rnd_row,
  output logic [LANES*32-1:0]     rnd_data,
  output logic [LANES*4-1:0]      rnd_mask,

  output logic                    idle_q,
  output logic                    credits_full_q,
  output logic [BANKS*5-1:0]      credit_count
);

  function automatic int pair(input int m, input int l);
    return l * (l - 1) / 2 + m;
  endfunction

  localparam logic [4:0] DEPTH = 5'(COMBINE_DEPTH);

  logic                   valid;
  logic [LANES-1:0]       pend;
  logic [5:0]             rows_left [BANKS];
  logic                   fresh;
  logic                   retire_q;
  logic [4:0]             credit [BANKS];
  logic [BANKS-1:0]       credit_ok;
  logic [1:0]             returned [BANKS];
  logic                   issued_late;
  logic [PARTS-1:0]       part_sent;

  logic [LANES-1:0]       winner;
  logic [LANES-1:0]       lane_credit;
  logic [LANES-1:0]       go;
  logic [LANES-1:0]       lane_in_bank [BANKS];
  logic [5:0]             first_count [BANKS];
  logic [5:0]             rows [BANKS];
  logic [BANKS-1:0]       has_rows;
  logic [BANKS-1:0]       take;
  logic                   issue;
  logic [5:0]             left_next [BANKS];
  logic [4:0]             credit_next [BANKS];
  logic [BANKS-1:0]       credit_ok_next;
  logic                   retire_new;
  logic                   retire_old;
  logic [BANKS-1:0]       bank_done;
  logic [BANKS-1:0]       bank_multi;
  logic                   advance_next;
  logic [PARTS*128-1:0]   sel_next;
  logic [BANKS*8-1:0]     row_next;
  logic [PARTS-1:0]       part_take;
  logic [PARTS-1:0]       part_clk;
  logic [7:0]             data_clk;
  logic                   full_next;

  // Grant
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      winner[m] = pend[m];
      for (int j = 0; j < m; j++) begin
        winner[m] = winner[m] & ~(pend[j] & same_bank[pair(j, m)]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_credit[l] = credit_ok[lane_bank[4*l +: 4]];
      go[l] = pend[l] & lane_credit[l];
      for (int m = 0; m < l; m++) begin
        go[l] = go[l] & ~(winner[m] & conflict[pair(m, l)]);
      end
    end
  end

  // Rows per bank, counted in the first cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_count[b] = 6'd0;
      for (int l = 0; l < LANES; l++) begin
        lane_in_bank[b][l] = (lane_bank[4*l +: 4] == b[3:0]);
        first_count[b] = first_count[b] + {5'd0, lane_first[l] & lane_in_bank[b][l]};
      end
      rows[b] = fresh ? first_count[b] : rows_left[b];
    end
  end

  // Per-bank issue from registered state alone
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_rows[b] = (rows[b] != 6'd0);
      take[b] = has_rows[b] & credit_ok[b];
    end
    issue = |take;
  end

  // Credits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_next[b] = credit[b] - {4'd0, take[b]} + {3'd0, returned[b]};
      credit_ok_next[b] = (credit_next[b] != 5'd0) | (crd_return[2*b +: 2] != 2'd0);
    end
  end

  // Next retire and hold conditions
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      left_next[b] = rows[b] - {5'd0, take[b]};
      bank_done[b] = (left_next[b] == 6'd0) | ((left_next[b] == 6'd1) & credit_ok_next[b]);
      bank_multi[b] = (left_next[b] > 6'd1);
    end
    retire_new = ~multi_round_in & (&(~bank_used_in | credit_ok_next));
    retire_old = &bank_done;
    retire_next = advance_q ? retire_new : retire_old;
    multi_next = advance_q ? multi_round_in : (|bank_multi);
    valid_next = advance_q | (valid & ~retire_q);
    advance_next = retire_next & waiting_next;
  end

  assign pop = valid & retire_q;

  // Picker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      pend <= '0;
      retire_q <= 1'b1;
      advance_q <= 1'b0;
      fresh <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        rows_left[b] <= 6'd0;
      end
    end else begin
      valid <= valid_next;
      pend <= advance_q ? pending_in : (pend & ~go);
      retire_q <= retire_next;
      advance_q <= advance_next;
      fresh <= advance_q;
      for (int b = 0; b < BANKS; b++) begin
        rows_left[b] <= left_next[b];
      end
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= '1;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= DEPTH;
        returned[b] <= 2'd0;
      end
    end else begin
      credit_ok <= credit_ok_next;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit_next[b];
        returned[b] <= crd_return[2*b +: 2];
      end
    end
  end

  // Round contents
  always_comb begin
    for (int g = 0; g < 2 * BANKS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        sel_next[32*g + l] = go[l] & ({lane_bank[4*l +: 4], lane_half[l]} == g[4:0]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      row_next[8*b +: 8] = 8'd0;
      for (int l = 0; l < LANES; l++) begin
        if (winner[l] && (lane_bank[4*l +: 4] == b[3:0])) begin
          row_next[8*b +: 8] = row_next[8*b +: 8] | lane_row[8*l +: 8];
        end
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      part_take[p] = take[2*p] | take[2*p+1];
    end
  end

  // Round register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rnd_valid <= 1'b0;
      part_sent <= '0;
    end else begin
      rnd_valid <= issue;
      part_sent <= part_take;
    end
  end

  // Selects and rows go back to zero one cycle after a partition's round
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(part_take[p] | part_sent[p] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(part_clk[p])
    );

    logic [127:0] sel;
    logic [15:0]  row;

    always_ff @(posedge part_clk[p]) begin
      if (!rst_n) begin
        sel <= '0;
      end else begin
        sel <= sel_next[128*p +: 128];
      end
      row <= row_next[16*p +: 16];
    end

    assign rnd_sel[128*p +: 128] = sel;
    assign rnd_row[16*p +: 16] = row;
  end

  for (genvar q = 0; q < 8; q++) begin : g_data
    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(issue),
      .scan_en(scan_en),
      .gated_clk(data_clk[q])
    );

    logic [127:0] data;
    logic [15:0]  mask;

    always_ff @(posedge data_clk[q]) begin
      data <= head_data[128*q +: 128];
      mask <= head_mask[16*q +: 16];
    end

    assign rnd_data[128*q +: 128] = data;
    assign rnd_mask[16*q +: 16] = mask;
  end

  // Visibility and drain state
  always_comb begin
    full_next = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      full_next = full_next & (credit_next[b] == DEPTH) & (crd_return[2*b +: 2] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_late <= 1'b0;
      idle_q <= 1'b1;
      credits_full_q <= 1'b1;
    end else begin
      issued_late <= rnd_valid;
      idle_q <= empty_next & ~issue & ~rnd_valid & ~issued_late;
      credits_full_q <= full_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    assign credit_count[5*b +: 5] = credit[b] + {3'd0, returned[b]};
  end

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

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic [LANES-1:0] bank_lanes;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        bank_lanes[l] = (lane_bank[4*l +: 4] == b[3:0]);
      end
    end

    credit_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      ({1'b0, credit[b]} + {4'd0, returned[b]}) <= {1'b0, DEPTH});

    credit_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      credit_ok[b] == (({1'b0, credit[b]} + {4'd0, returned[b]}) != 6'd0));

    rows_match_lanes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      valid |-> (has_rows[b] == (|(pend & bank_lanes))));

    bank_takes_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      take[b] == (|(go & bank_lanes)));
  end

  empty_has_no_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !valid |-> (pend == '0) && !issue);
`endif

endmodule
