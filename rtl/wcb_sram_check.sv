// Check-byte macro of one bank. Only bits 7:0 are used; the rest are written 0.
module wcb_sram_check (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [7:0] row,
  input  logic [7:0] write_check,
  output logic [7:0] read_check
);

  logic [31:0] read_word;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in({24'd0, write_check}),
    .rd_out(read_word)
  );

  assign read_check = read_word[7:0];

endmodule
