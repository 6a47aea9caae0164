// Single SRAM port of one bank, granted one edge ahead. In the cycle before edge t the port
// decides what it does at edge t + 1 and loads that register at edge t: a read request when
// rq_valid is set, else a drain write (the read-modify-write's own write first, then a full
// entry), else the address of a new read-modify-write. A captured write therefore never waits.
// One read-modify-write is tracked from its address load to its write edge.
module wcb_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [7:0]  request_row,
  output logic [7:0]  read_row,

  input  logic        inject_arm,
  input  logic [71:0] inject_flip,

  input  logic        full_ready,
  input  logic [7:0]  full_capture_row,
  input  logic [63:0] full_capture_data,
  output logic        full_capture,

  input  logic        rmw_due,
  input  logic [7:0]  rmw_start_row,
  input  logic [63:0] rmw_entry_data,
  input  logic [7:0]  rmw_entry_bytes,
  output logic        rmw_start,
  output logic        rmw_capture,

  input  logic        rmw_data_valid,
  input  logic [63:0] rmw_data,
  input  logic        rmw_uncorrectable,

  output logic        write_valid,
  output logic        read_issue,
  output logic        rmw_issue,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_row,
  output logic [63:0] sram_write_data,
  output logic [7:0]  sram_write_check
);

  typedef enum logic [2:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_WAIT,
    RMW_READY,
    RMW_WRITE
  } rmw_phase_t;

  rmw_phase_t rmw_phase;

  // Grant for the next edge. It takes rq_valid straight from the pin, because a write
  // register may only be loaded when the port is its own at the following edge.
  assign rmw_capture = ~request_valid & (rmw_phase == RMW_READY);
  assign full_capture = ~request_valid & (rmw_phase != RMW_READY) & full_ready;
  assign rmw_start = ~request_valid & ~full_ready & (rmw_phase == RMW_IDLE) & rmw_due;

  // Read request register
  logic read_valid;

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

  // Read-modify-write sequence
  logic       rmw_read;
  logic [7:0] rmw_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_phase <= RMW_IDLE;
      rmw_read <= 1'b0;
    end else begin
      rmw_read <= rmw_start;
      case (rmw_phase)
        RMW_IDLE: begin
          if (rmw_start) begin
            rmw_phase <= RMW_READ;
          end
        end
        RMW_READ: begin
          rmw_phase <= RMW_WAIT;
        end
        RMW_WAIT: begin
          if (rmw_data_valid) begin
            rmw_phase <= RMW_READY;
          end
        end
        RMW_READY: begin
          if (rmw_capture) begin
            rmw_phase <= RMW_WRITE;
          end
        end
        default: begin
          rmw_phase <= RMW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_start) begin
      rmw_row <= rmw_start_row;
    end
  end

  // Corrected word of the read, held until its capture
  logic [63:0] held_data;
  logic        held_uncorrectable;
  logic        held_clk;

  wcb_clock_gate u_held_gate (
    .clk(clk),
    .enable(rmw_data_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= rmw_data;
    held_uncorrectable <= rmw_uncorrectable;
  end

  // Write data: the entry's bytes over the held word, or a full entry
  logic [63:0] overlay;
  logic [63:0] capture_data;
  logic [7:0]  capture_check;
  logic [7:0]  poison;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic [7:0]  write_check;
  logic        write_clk;

  for (genvar k = 0; k < 8; k++) begin : g_overlay
    assign overlay[8*k +: 8] = rmw_entry_bytes[k] ? rmw_entry_data[8*k +: 8] : held_data[8*k +: 8];
  end

  assign capture_data = (rmw_phase == RMW_READY) ? overlay : full_capture_data;

  wcb_hsiao_encode u_encode (
    .data(capture_data),
    .check(capture_check)
  );

  // A partial row over an uncorrectable word must keep reading as uncorrectable,
  // so check bits 0 and 1 are inverted
  assign poison = {6'd0, {2{(rmw_phase == RMW_READY) & held_uncorrectable & ~&rmw_entry_bytes}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rmw_capture | full_capture;
    end
  end

  wcb_clock_gate u_write_gate (
    .clk(clk),
    .enable(rmw_capture | full_capture),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= (rmw_phase == RMW_READY) ? rmw_row : full_capture_row;
    write_data <= capture_data;
    write_check <= capture_check ^ poison;
  end

  // SRAM port, idle while rst_n is low
  assign read_issue = read_valid & rst_n;
  assign rmw_issue = rmw_read & rst_n;
  assign sram_write = write_valid & rst_n;
  assign sram_enable = read_issue | rmw_issue | sram_write;

  always_comb begin
    if (read_valid) begin
      sram_row = read_row;
    end else if (write_valid) begin
      sram_row = write_row;
    end else begin
      sram_row = rmw_row;
    end
  end

  // Error injection on the next write
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (inject_arm) begin
      armed <= 1'b1;
    end else if (sram_write) begin
      armed <= 1'b0;
    end
  end

  assign sram_write_data = write_data ^ (inject_flip[63:0] & {64{armed}});
  assign sram_write_check = write_check ^ (inject_flip[71:64] & {8{armed}});

`ifndef SYNTHESIS
  // The checks start at the first reset. rst_n comes from flops without a reset pin,
  // which can read high for the first edges while the rest of the state is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Local invariants
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      assert (32'(read_valid) + 32'(write_valid) + 32'(rmw_read) <= 1)
        else $error("two users of the SRAM port at one edge");
      assert (!rmw_data_valid || rmw_phase == RMW_WAIT)
        else $error("read-modify-write word without its read");
      assert (!(rmw_phase == RMW_WRITE) || write_valid)
        else $error("read-modify-write slot held past its write");
    end
  end
`endif

endmodule
