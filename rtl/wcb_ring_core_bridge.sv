// Core side of the ring handshake. It answers every request, also while the
// core is in reset, so that the ring never waits on the core clock. The request
// fields are held by the ring node until the answer, so they are sampled only
// on a synchronized toggle, and the answer is held until the next request.
module wcb_ring_core_bridge
  import wcb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           req_toggle,
  input  logic           req_write,
  input  logic [7:0]     req_addr,
  input  logic           req_set,
  output logic           ack_toggle,
  output logic [31:0]    core_data,

  input  logic           clear_busy,
  input  logic           clear_done,
  input  logic [31:0]    corr_count,
  input  logic [31:0]    uncorr_count,
  input  logic [31:0]    last_error,
  output logic           clear_start
);

  logic          req_sync;
  logic          req_seen;
  logic          request;
  logic [31:0]   value;

  wcb_sync #(
    .WIDTH(1)
  ) u_sync_req (
    .clk(clk),
    .async_in(req_toggle),
    .sync_out(req_sync)
  );

  assign request = req_sync ^ req_seen;

  always_comb begin
    case (req_addr)
      8'h01: value = {30'd0, clear_done, clear_busy};
      8'h04: value = corr_count;
      8'h05: value = uncorr_count;
      8'h06: value = last_error;
      default: value = 32'd0;
    endcase
  end

  // The acknowledge is the request seen here, so no reset is needed
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
    if (request) begin
      core_data <= (rst_n && !req_write) ? value : 32'd0;
    end
  end

  assign ack_toggle = req_seen;
  assign clear_start = request & rst_n & req_write & (req_addr == 8'h01) & req_set;

endmodule
