// Error counters and the last-error register, fed by every bank's event port
module wcb_error_log
  import wcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [BANKS-1:0]      evt_valid,
  input  logic [BANKS-1:0]      evt_uncorr,
  input  logic [BANKS*8-1:0]    evt_row,
  input  logic [BANKS*8-1:0]    evt_syndrome,

  output logic [31:0]           corr_count,
  output logic [31:0]           uncorr_count,
  output logic [31:0]           last_error
);

  logic [BANKS-1:0]     event_valid;
  logic [BANKS-1:0]     event_uncorr;
  logic [BANKS*8-1:0]   event_row;
  logic [BANKS*8-1:0]   event_syndrome;
  logic                 event_clk;

  logic [4:0]           corr_new;
  logic [4:0]           uncorr_new;
  logic [4:0]           corr_added;
  logic [4:0]           uncorr_added;
  logic [32:0]          corr_sum;
  logic [32:0]          uncorr_sum;

  logic                 first_found;
  logic [20:0]          first_error;
  logic                 last_valid;
  logic [20:0]          last_fields;

  // Event registers at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_uncorr <= '0;
    end else begin
      event_valid <= evt_valid;
      event_uncorr <= evt_uncorr & evt_valid;
    end
  end

  wcb_clock_gate u_gate (
    .clk(clk),
    .enable(|evt_valid),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_row <= evt_row;
    event_syndrome <= evt_syndrome;
  end

  // Events per cycle
  always_comb begin
    corr_new = '0;
    uncorr_new = '0;
    for (int b = 0; b < BANKS; b++) begin
      corr_new = corr_new + {4'd0, event_valid[b] & ~event_uncorr[b]};
      uncorr_new = uncorr_new + {4'd0, event_uncorr[b]};
    end
  end

  // Saturating counts, one cycle behind the event sums
  assign corr_sum = {1'b0, corr_count} + {28'd0, corr_added};
  assign uncorr_sum = {1'b0, uncorr_count} + {28'd0, uncorr_added};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_added <= '0;
      uncorr_added <= '0;
      corr_count <= '0;
      uncorr_count <= '0;
    end else begin
      corr_added <= corr_new;
      uncorr_added <= uncorr_new;
      corr_count <= corr_sum[32] ? 32'hffff_ffff : corr_sum[31:0];
      uncorr_count <= uncorr_sum[32] ? 32'hffff_ffff : uncorr_sum[31:0];
    end
  end

  // Lowest bank wins
  always_comb begin
    first_found = 1'b0;
    first_error = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (event_valid[b]) begin
        first_found = 1'b1;
        first_error = {event_uncorr[b], b[3:0], event_row[8*b +: 8], event_syndrome[8*b +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_fields <= '0;
    end else if (first_found) begin
      last_valid <= 1'b1;
      last_fields <= first_error;
    end
  end

  assign last_error = {last_valid, 10'd0, last_fields};

endmodule
