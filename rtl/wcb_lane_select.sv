// Half-row lane select: for each byte the highest selected lane with its mask bit set wins
module wcb_lane_select
  import wcb_pkg::*;
(
  input  logic [LANES-1:0]    select,
  input  logic [32*LANES-1:0] lane_data,
  input  logic [4*LANES-1:0]  lane_mask,
  output logic [31:0]         word,
  output logic [3:0]          bytes
);

  for (genvar j = 0; j < 4; j++) begin : g_byte
    logic [LANES-1:0] request;
    logic [LANES-1:0] winner;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = select[l] & lane_mask[4*l+j];
    end

    // One-hot winner
    for (genvar l = 0; l < LANES - 1; l++) begin : g_winner
      assign winner[l] = request[l] & ~|request[LANES-1:l+1];
    end
    assign winner[LANES-1] = request[LANES-1];

    always_comb begin
      word[8*j +: 8] = '0;
      for (int l = 0; l < LANES; l++) begin
        word[8*j +: 8] = word[8*j +: 8] | ({8{winner[l]}} & lane_data[32*l+8*j +: 8]);
      end
    end

    assign bytes[j] = |request;
  end

endmodule
