// Bank read path: syndrome, correction, merge with the combining entry, response and error report.
// Every SRAM read of the bank passes through here, read-port reads and read-modify-write reads
// alike, so one decoder serves both. The entry bytes of a read-port read are captured with the
// SRAM read and overlay the SRAM word two cycles later. Read-modify-write reads are always
// corrected and handed to the bank port instead of the response.
module wcb_read_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_corr_en,

  input  logic        read_issue,
  input  logic        rmw_issue,
  input  logic [7:0]  sram_row,
  input  logic [63:0] lookup_data,
  input  logic [7:0]  lookup_bytes,

  input  logic [63:0] sram_data,
  input  logic [7:0]  sram_check,

  output logic        rmw_data_valid,
  output logic [63:0] rmw_data,
  output logic        rmw_uncorrectable,

  output logic        rs_valid,
  output logic [63:0] rs_data,
  output logic        rs_corr,
  output logic        rs_uncorr,

  output logic        evt_valid,
  output logic        evt_uncorr,
  output logic [7:0]  evt_row,
  output logic [7:0]  evt_syndrome
);

  // SRAM read edge
  logic        fetch_port;
  logic        fetch_rmw;
  logic [7:0]  fetch_row;
  logic [63:0] fetch_lookup_data;
  logic [7:0]  fetch_lookup_bytes;
  logic        fetch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_port <= 1'b0;
      fetch_rmw <= 1'b0;
    end else begin
      fetch_port <= read_issue;
      fetch_rmw <= rmw_issue;
    end
  end

  wcb_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(read_issue | rmw_issue),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_row <= sram_row;
    fetch_lookup_data <= lookup_data;
    fetch_lookup_bytes <= lookup_bytes;
  end

  // Syndrome of the SRAM word
  logic [7:0]  recomputed_check;
  logic        syndrome_port;
  logic        syndrome_rmw;
  logic [63:0] syndrome_data;
  logic [7:0]  syndrome_value;
  logic [7:0]  syndrome_row;
  logic [63:0] syndrome_lookup_data;
  logic [7:0]  syndrome_lookup_bytes;
  logic        syndrome_clk;

  wcb_hsiao_encode u_syndrome (
    .data(sram_data),
    .check(recomputed_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_port <= 1'b0;
      syndrome_rmw <= 1'b0;
    end else begin
      syndrome_port <= fetch_port;
      syndrome_rmw <= fetch_rmw;
    end
  end

  // SRAM read data are valid only in the cycle after a read, so they load only then
  wcb_clock_gate u_syndrome_gate (
    .clk(clk),
    .enable(fetch_port | fetch_rmw),
    .scan_en(scan_en),
    .gated_clk(syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_data <= sram_data;
    syndrome_value <= recomputed_check ^ sram_check;
    syndrome_row <= fetch_row;
    syndrome_lookup_data <= fetch_lookup_data;
    syndrome_lookup_bytes <= fetch_lookup_bytes;
  end

  // Correction
  logic [63:0] corrected;
  logic        correctable;
  logic        uncorrectable;
  logic [63:0] sram_word;
  logic [63:0] merged;

  wcb_hsiao_decode u_decode (
    .data(syndrome_data),
    .syndrome(syndrome_value),
    .corrected(corrected),
    .correctable(correctable),
    .uncorrectable(uncorrectable)
  );

  assign sram_word = cfg_corr_en ? corrected : syndrome_data;

  for (genvar k = 0; k < 8; k++) begin : g_merge
    assign merged[8*k +: 8] = syndrome_lookup_bytes[k] ? syndrome_lookup_data[8*k +: 8] : sram_word[8*k +: 8];
  end

  // Read-modify-write word to the bank port
  assign rmw_data_valid = syndrome_rmw;
  assign rmw_data = corrected;
  assign rmw_uncorrectable = uncorrectable;

  // Merged read-port word
  logic        merge_valid;
  logic        merge_corr;
  logic        merge_uncorr;
  logic [63:0] merge_data;
  logic        merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_corr <= 1'b0;
      merge_uncorr <= 1'b0;
    end else begin
      merge_valid <= syndrome_port;
      merge_corr <= syndrome_port & correctable;
      merge_uncorr <= syndrome_port & uncorrectable;
    end
  end

  wcb_clock_gate u_merge_gate (
    .clk(clk),
    .enable(syndrome_port),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merged;
  end

  // Error found by either kind of read
  logic       event_found;
  logic       merge_event;
  logic       merge_event_uncorr;
  logic [7:0] merge_event_row;
  logic [7:0] merge_syndrome;
  logic       event_clk;

  assign event_found = (syndrome_port | syndrome_rmw) & |syndrome_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_event <= 1'b0;
      merge_event_uncorr <= 1'b0;
    end else begin
      merge_event <= event_found;
      merge_event_uncorr <= event_found & uncorrectable;
    end
  end

  wcb_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_found),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    merge_event_row <= syndrome_row;
    merge_syndrome <= syndrome_value;
  end

  // Response and error report at the pin edge, one stage after the merge so that the
  // word can travel from the macros to the pins. An event leaves with its read's response.
  logic response_clk;
  logic report_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_corr <= 1'b0;
      rs_uncorr <= 1'b0;
      evt_valid <= 1'b0;
      evt_uncorr <= 1'b0;
    end else begin
      rs_valid <= merge_valid;
      rs_corr <= merge_corr;
      rs_uncorr <= merge_uncorr;
      evt_valid <= merge_event;
      evt_uncorr <= merge_event_uncorr;
    end
  end

  wcb_clock_gate u_response_gate (
    .clk(clk),
    .enable(merge_valid),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rs_data <= merge_data;
  end

  wcb_clock_gate u_report_gate (
    .clk(clk),
    .enable(merge_event),
    .scan_en(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    evt_row <= merge_event_row;
    evt_syndrome <= merge_syndrome;
  end

endmodule
