// Hsiao (72,64) check byte
module wcb_hsiao_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits feeding each check bit. Columns are the 56 weight-3 bytes in
  // increasing order, then the weight-5 runs 1F 3E 7C F8 F1 E3 C7 8F, after
  // "SECDED and Hsiao Codes", section Choosing the Columns. 26 bits a row.
  localparam logic [63:0] CHECK_ROW [8] = '{
    64'hF104_2258_44B1_2CB7,
    64'hE308_44A8_8952_555B,
    64'hC710_8931_1264_9A6D,
    64'h8F21_11C2_2388_E38E,
    64'h1F42_1E04_3C0F_03F0,
    64'h3E83_E007_C00F_FC00,
    64'h7CFC_0007_FFF0_0000,
    64'hF8FF_FFF8_0000_0000
  };

  for (genvar i = 0; i < 8; i++) begin : g_check
    assign check[i] = ^(data & CHECK_ROW[i]);
  end

endmodule
