// Single SRAM port of one bank. Each cycle the port does at most one of, in this order: the
// read-port read, the write of a full entry, the write of a read-modify-write, the read of a
// read-modify-write. Full entries and the read-modify-write have write registers of their own,
// so a full entry never waits behind a partial one. Only one read-modify-write is tracked, from
// its start through the read and the merge with its entry to its write.
module wcb_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [7:0]  request_row,
  output logic        read_valid,
  output logic [7:0]  read_row,

  input  logic        inject_arm,
  input  logic [71:0] inject_flip,

  input  logic        full_capture,
  input  logic [7:0]  full_capture_row,
  input  logic [63:0] full_capture_data,
  output logic        full_pending,
  output logic        full_accept,
  output logic        full_go,

  input  logic        rmw_start,
  input  logic [7:0]  rmw_start_row,
  input  logic        rmw_abort,
  input  logic [63:0] rmw_entry_data,
  input  logic [7:0]  rmw_entry_bytes,
  output logic        rmw_idle,
  output logic        rmw_load,
  output logic        rmw_go,

  input  logic        rmw_data_valid,
  input  logic [63:0] rmw_data,
  input  logic        rmw_uncorrectable,

  output logic        read_issue,
  output logic        rmw_issue,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_row,
  output logic [63:0] sram_write_data,
  output logic [7:0]  sram_write_check
);

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_PENDING,
    RMW_READING,
    RMW_WRITING
  } rmw_phase_t;

  // Read request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= request_row;
  end

  // Port priority
  logic       full_valid;
  logic [7:0] full_row;
  rmw_phase_t rmw_phase;
  logic [7:0] rmw_row;

  // The SRAM is not touched in reset, so a write due at the first reset edge is dropped
  assign read_issue = read_valid & rst_n;
  assign full_go = full_valid & ~read_valid & rst_n;
  assign rmw_go = (rmw_phase == RMW_WRITING) & ~read_valid & ~full_valid & rst_n;
  assign rmw_issue = (rmw_phase == RMW_PENDING) & ~read_valid & ~full_valid & rst_n;

  assign sram_enable = read_issue | full_go | rmw_go | rmw_issue;
  assign sram_write = full_go | rmw_go;

  always_comb begin
    if (read_valid) begin
      sram_row = read_row;
    end else if (full_valid) begin
      sram_row = full_row;
    end else begin
      sram_row = rmw_row;
    end
  end

  // Full entry write register
  logic [63:0] full_data;
  logic [7:0]  full_check;
  logic [7:0]  full_capture_check;
  logic        full_clk;

  assign full_pending = full_valid;
  assign full_accept = ~full_valid | full_go;

  wcb_hsiao_encode u_full_encode (
    .data(full_capture_data),
    .check(full_capture_check)
  );

  // The buffer captures only when full_accept is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= full_capture | (full_valid & ~full_go);
    end
  end

  wcb_clock_gate u_full_gate (
    .clk(clk),
    .enable(full_capture),
    .scan_en(scan_en),
    .gated_clk(full_clk)
  );

  always_ff @(posedge full_clk) begin
    full_row <= full_capture_row;
    full_data <= full_capture_data;
    full_check <= full_capture_check;
  end

  // Read-modify-write sequence
  logic rmw_discard;

  assign rmw_idle = rmw_phase == RMW_IDLE;
  assign rmw_load = (rmw_phase == RMW_READING) & rmw_data_valid & ~rmw_discard & ~rmw_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_phase <= RMW_IDLE;
      rmw_discard <= 1'b0;
    end else begin
      case (rmw_phase)
        RMW_IDLE: begin
          if (rmw_start) begin
            rmw_phase <= RMW_PENDING;
          end
        end
        RMW_PENDING: begin
          if (rmw_abort) begin
            rmw_phase <= RMW_IDLE;
          end else if (rmw_issue) begin
            rmw_phase <= RMW_READING;
          end
        end
        // An abort while the read is in flight drops its word when it arrives
        RMW_READING: begin
          if (rmw_data_valid) begin
            rmw_phase <= rmw_load ? RMW_WRITING : RMW_IDLE;
            rmw_discard <= 1'b0;
          end else if (rmw_abort) begin
            rmw_discard <= 1'b1;
          end
        end
        RMW_WRITING: begin
          if (rmw_go | rmw_abort) begin
            rmw_phase <= RMW_IDLE;
          end
        end
        default: begin
          rmw_phase <= RMW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_start & rmw_idle) begin
      rmw_row <= rmw_start_row;
    end
  end

  // Entry bytes over the corrected word
  logic [63:0] overlay;
  logic [7:0]  overlay_check;
  logic [7:0]  poison;
  logic [63:0] rmw_write_data;
  logic [7:0]  rmw_write_check;
  logic        rmw_clk;

  for (genvar k = 0; k < 8; k++) begin : g_overlay
    assign overlay[8*k +: 8] = rmw_entry_bytes[k] ? rmw_entry_data[8*k +: 8] : rmw_data[8*k +: 8];
  end

  wcb_hsiao_encode u_rmw_encode (
    .data(overlay),
    .check(overlay_check)
  );

  // A partial row over an uncorrectable word must keep reading as uncorrectable,
  // so check bits 0 and 1 are inverted
  assign poison = {6'd0, {2{rmw_uncorrectable & ~&rmw_entry_bytes}}};

  wcb_clock_gate u_rmw_gate (
    .clk(clk),
    .enable(rmw_load),
    .scan_en(scan_en),
    .gated_clk(rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_write_data <= overlay;
    rmw_write_check <= overlay_check ^ poison;
  end

  // Error injection on the next write
  logic        armed;
  logic [63:0] write_data;
  logic [7:0]  write_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (inject_arm) begin
      armed <= 1'b1;
    end else if (sram_write) begin
      armed <= 1'b0;
    end
  end

  assign write_data = full_valid ? full_data : rmw_write_data;
  assign write_check = full_valid ? full_check : rmw_write_check;
  assign sram_write_data = write_data ^ (inject_flip[63:0] & {64{armed}});
  assign sram_write_check = write_check ^ (inject_flip[71:64] & {8{armed}});

  // Local invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!full_capture || full_accept)
        else $error("full capture into a busy write register");
      assert (!rmw_start || rmw_idle)
        else $error("read-modify-write start while one is in flight");
      assert (!rmw_data_valid || rmw_phase == RMW_READING)
        else $error("read-modify-write word without its read");
      assert (!rmw_abort || !rmw_idle)
        else $error("abort without a read-modify-write");
    end
  end

endmodule
