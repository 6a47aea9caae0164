// Reset of one clock domain: synchronizer, then two plain flops
module wcb_domain_reset (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_sync_n,
  output logic rst_delay_n,
  output logic rst_domain_n
);

  wcb_reset_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_sync_n)
  );

  // No reset pin on these two, so the scan flops can take them
  always_ff @(posedge clk) begin
    rst_delay_n <= rst_sync_n;
    rst_domain_n <= rst_delay_n;
  end

endmodule
