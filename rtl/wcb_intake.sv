// Intake: decodes the next warp and holds it for the picker.
// Every lane gets its bank, half and row, and every lane pair gets a same-bank bit
// and a conflict bit (same bank, other row), so that the picker needs no comparators
// in its loop. Each lane also gets a first bit, set when no lower pending lane has its
// bank and row; the picker counts the distinct rows per bank from these registered
// bits. The register loads when the picker takes a new warp.
module wcb_intake
  import wcb_pkg::*;
#(
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    load,

  input  logic [LANES-1:0]        decode_active,
  input  logic [LANES*4-1:0]      decode_mask,
  input  logic [LANES*13-1:0]     decode_addr,

  output logic [LANES-1:0]        pending,
  output logic [BANKS-1:0]        bank_used,
  output logic                    multi_round,

  output logic [LANES*4-1:0]      lane_bank,
  output logic [LANES-1:0]        lane_half,
  output logic [LANES-1:0]        lane_first,
  output logic [LANES*8-1:0]      lane_row,
  output logic [PAIRS-1:0]        same_bank,
  output logic [PAIRS-1:0]        conflict
);

  function automatic int pair(input int m, input int l);
    return l * (l - 1) / 2 + m;
  endfunction

  logic [3:0]          bank [LANES];
  logic [7:0]          row [LANES];
  logic [PAIRS-1:0]    bank_match;
  logic [PAIRS-1:0]    row_match;
  logic [LANES-1:0]    first;
  logic [BANKS-1:0]    bank_hit [LANES];
  logic [PAIRS-1:0]    other_row;
  logic                gated_clk;

  // Lane decode
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank[l] = decode_addr[13*l+1 +: 4];
      row[l] = decode_addr[13*l+5 +: 8];
      pending[l] = decode_active[l] & (|decode_mask[4*l +: 4]);
      bank_hit[l] = BANKS'(1) << bank[l];
    end
  end

  // Pair matrices
  always_comb begin
    for (int l = 1; l < LANES; l++) begin
      for (int m = 0; m < l; m++) begin
        bank_match[pair(m, l)] = (bank[m] == bank[l]);
        row_match[pair(m, l)] = (row[m] == row[l]);
      end
    end
  end

  // First lane of each row and bank
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first[l] = pending[l];
      for (int m = 0; m < l; m++) begin
        if (pending[m] && bank_match[pair(m, l)] && row_match[pair(m, l)]) begin
          first[l] = 1'b0;
        end
      end
    end
  end

  // Banks in use
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        bank_used[b] = bank_used[b] | (pending[l] & bank_hit[l][b]);
      end
    end
  end

  // Some bank needs more than one round
  always_comb begin
    for (int l = 1; l < LANES; l++) begin
      for (int m = 0; m < l; m++) begin
        other_row[pair(m, l)] = pending[m] & pending[l] & bank_match[pair(m, l)] & ~row_match[pair(m, l)];
      end
    end
    multi_round = |other_row;
  end

  // Intake register
  wcb_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank[4*l +: 4] <= bank[l];
      lane_half[l] <= decode_addr[13*l];
      lane_row[8*l +: 8] <= row[l];
    end
    lane_first <= first;
    same_bank <= bank_match;
    conflict <= bank_match & ~row_match;
  end

endmodule
