// Single SRAM port of one bank: read-port read, drain write, read-modify-write read.
// The read request register owns the port whenever it is valid. A drain write goes from the write
// register when no read is pending, and a read-modify-write read only when the write register is
// empty as well. Only one read-modify-write is tracked, from its start through the read, the
// corrected word held here, and its capture into the write register.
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

  input  logic        capture,
  input  logic        capture_rmw,
  input  logic [7:0]  capture_row,
  input  logic [63:0] capture_data,
  input  logic [7:0]  capture_bytes,
  output logic        write_accept,
  output logic        write_go,

  input  logic        rmw_start,
  input  logic [7:0]  rmw_start_row,
  input  logic        rmw_abort,
  output logic        rmw_idle,
  output logic        rmw_held,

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
    RMW_HELD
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
  logic       write_valid;
  logic [7:0] write_row;
  rmw_phase_t rmw_phase;
  logic [7:0] rmw_row;

  // The SRAM is never written or read in reset, so a write due in the reset cycle is dropped
  assign read_issue = read_valid & rst_n;
  assign write_go = write_valid & ~read_valid & rst_n;
  assign rmw_issue = (rmw_phase == RMW_PENDING) & ~read_valid & ~write_valid & rst_n;
  assign write_accept = ~write_valid | write_go;

  assign sram_enable = read_issue | write_go | rmw_issue;
  assign sram_write = write_go;

  always_comb begin
    if (read_valid) begin
      sram_row = read_row;
    end else if (write_valid) begin
      sram_row = write_row;
    end else begin
      sram_row = rmw_row;
    end
  end

  // Read-modify-write sequence
  logic        rmw_discard;
  logic        rmw_load;
  logic [63:0] held_data;
  logic        held_uncorrectable;
  logic        held_clk;

  assign rmw_idle = rmw_phase == RMW_IDLE;
  assign rmw_held = rmw_phase == RMW_HELD;
  assign rmw_load = (rmw_phase == RMW_READING) & rmw_data_valid;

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
        RMW_READING: begin
          if (rmw_data_valid) begin
            rmw_phase <= (rmw_discard | rmw_abort) ? RMW_IDLE : RMW_HELD;
            rmw_discard <= 1'b0;
          end else if (rmw_abort) begin
            rmw_discard <= 1'b1;
          end
        end
        RMW_HELD: begin
          if (rmw_abort | (capture & capture_rmw)) begin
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

  wcb_clock_gate u_held_gate (
    .clk(clk),
    .enable(rmw_load),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= rmw_data;
    held_uncorrectable <= rmw_uncorrectable;
  end

  // Drain write data: entry bytes over the held word, then encode
  logic [63:0] overlay;
  logic [7:0]  overlay_check;
  logic [7:0]  poison;
  logic [63:0] write_data;
  logic [7:0]  write_check;
  logic        write_clk;

  for (genvar k = 0; k < 8; k++) begin : g_overlay
    assign overlay[8*k +: 8] = capture_bytes[k] ? capture_data[8*k +: 8] : held_data[8*k +: 8];
  end

  wcb_hsiao_encode u_encode (
    .data(overlay),
    .check(overlay_check)
  );

  // A partial row over an uncorrectable word keeps reading as uncorrectable: invert check bits 0 and 1
  assign poison = {6'd0, {2{capture_rmw & held_uncorrectable & ~&capture_bytes}}};

  // The buffer captures only when write_accept is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= capture | (write_valid & ~write_go);
    end
  end

  wcb_clock_gate u_write_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= capture_row;
    write_data <= overlay;
    write_check <= overlay_check ^ poison;
  end

  // Error injection on the next write
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (inject_arm) begin
      armed <= 1'b1;
    end else if (write_go) begin
      armed <= 1'b0;
    end
  end

  assign sram_write_data = write_data ^ (inject_flip[63:0] & {64{armed}});
  assign sram_write_check = write_check ^ (inject_flip[71:64] & {8{armed}});

  // Local invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!capture || write_accept)
        else $error("capture into a busy write register");
      assert (!(capture && capture_rmw) || rmw_held)
        else $error("read-modify-write capture without a held word");
      assert (!rmw_start || rmw_idle)
        else $error("read-modify-write start while one is in flight");
      assert (!rmw_data_valid || rmw_phase == RMW_READING)
        else $error("read-modify-write word without a read");
    end
  end

endmodule
