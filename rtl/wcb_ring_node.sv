// Ring node: takes packets addressed to it (hop count 0, not done), passes the
// rest with the hop count reduced by one. CONTROL and INJECT live here. An access
// to a core-domain register is handed to the core clock by a request toggle and
// answered by an acknowledge toggle, and the head packet waits for the answer.
// One edge before its reset, the node stops taking and moving packets and starting
// core accesses, so that what it took during the reset is dropped whole.
module wcb_ring_node
  import wcb_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_rst_early_n,

  input  logic                   ring_in_valid,
  output logic                   in_ready_q,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [RING_BITS-1:0]   ring_out_data,

  output logic                   corr_en,
  output logic [4:0]             drain_threshold,
  output logic [3:0]             inj_bank,
  output logic [6:0]             inj_pos0,
  output logic [6:0]             inj_pos1,
  output logic                   inj_double,
  output logic                   arm_req,
  input  logic                   arm_ack,

  output logic                   req_toggle,
  output logic                   req_write,
  output logic [7:0]             req_addr,
  output logic                   req_set,
  input  logic                   ack_toggle,
  input  logic [31:0]            core_data
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_CLEAR = 8'h01;
  localparam logic [7:0] ADDR_INJECT = 8'h02;
  localparam logic [7:0] ADDR_CORR_COUNT = 8'h04;
  localparam logic [7:0] ADDR_UNCORR_COUNT = 8'h05;
  localparam logic [7:0] ADDR_LAST_ERROR = 8'h06;

  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    head;
  logic                    push;
  logic                    pop;
  logic [RING_BITS-1:0]    entry [2];

  logic [RING_BITS-1:0]    packet;
  logic                    packet_write;
  logic                    packet_done;
  logic [3:0]              packet_hop;
  logic [7:0]              packet_addr;
  logic [31:0]             packet_data;
  logic                    local_access;
  logic                    core_register;
  logic                    ack_sync;
  logic                    arm_ack_sync;
  logic                    req_issued;
  logic                    core_quiet;
  logic                    core_answered;
  logic                    head_ready;
  logic [31:0]             read_value;
  logic [RING_BITS-1:0]    result;

  // Input skid
  assign push = ring_in_valid & in_ready_q & ring_rst_early_n;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ pop;
      in_ready_q <= ~count_next[1];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      entry[head ^ count[0]] <= ring_in_data;
    end
  end

  // Head packet
  assign packet = entry[head];
  assign packet_write = packet[47];
  assign packet_done = packet[46];
  assign packet_hop = packet[45:42];
  assign packet_addr = packet[41:34];
  assign packet_data = packet[33:2];
  assign local_access = (count != 2'd0) & ~packet_done & (packet_hop == 4'd0);
  assign core_register = (packet_addr == ADDR_CLEAR) | (packet_addr == ADDR_CORR_COUNT) |
                         (packet_addr == ADDR_UNCORR_COUNT) | (packet_addr == ADDR_LAST_ERROR);

  // Core access handshake
  wcb_sync #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk(ring_clk),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

  assign core_quiet = (ack_sync == req_toggle);
  assign core_answered = req_issued & core_quiet;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
      req_issued <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_set <= 1'b0;
    end else if (pop) begin
      req_issued <= 1'b0;
    end else if (ring_rst_early_n && local_access && core_register && !req_issued && core_quiet) begin
      req_toggle <= ~req_toggle;
      req_issued <= 1'b1;
      req_write <= packet_write;
      req_addr <= packet_addr;
      req_set <= packet_data[0];
    end
  end

  // The arm is a level held until the core has seen it. A ring reset only
  // lowers it, and the core arms on the rising edge, so a reset arms nothing.
  wcb_sync #(
    .WIDTH(1)
  ) u_sync_arm_ack (
    .clk(ring_clk),
    .async_in(arm_ack),
    .sync_out(arm_ack_sync)
  );

  // Register file
  always_comb begin
    case (packet_addr)
      ADDR_CONTROL: read_value = {23'd0, drain_threshold, 3'd0, corr_en};
      ADDR_INJECT: read_value = {13'd0, inj_double, inj_pos1, inj_pos0, inj_bank};
      default: read_value = core_register ? core_data : 32'd0;
    endcase
  end

  always_comb begin
    result = packet;
    if (local_access) begin
      result[46] = 1'b1;
      if (!packet_write) begin
        result[33:2] = read_value;
      end
    end else begin
      result[45:42] = packet_hop - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      corr_en <= 1'b1;
      drain_threshold <= 5'd2;
      inj_bank <= '0;
      inj_pos0 <= '0;
      inj_pos1 <= '0;
      inj_double <= 1'b0;
      arm_req <= 1'b0;
    end else if (pop && local_access && packet_write) begin
      if (packet_addr == ADDR_CONTROL) begin
        corr_en <= packet_data[0];
        drain_threshold <= packet_data[8:4];
      end
      if (packet_addr == ADDR_INJECT) begin
        inj_bank <= packet_data[3:0];
        inj_pos0 <= packet_data[10:4];
        inj_pos1 <= packet_data[17:11];
        inj_double <= packet_data[18];
        arm_req <= arm_req | packet_data[31];
      end
    end else if (arm_ack_sync) begin
      arm_req <= 1'b0;
    end
  end

  // Output stage
  assign head_ready = (count != 2'd0) & (~local_access | ~core_register | core_answered);
  assign pop = head_ready & (~ring_out_valid | ring_out_ready) & ring_rst_early_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (pop) begin
      ring_out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      ring_out_data <= result;
    end
  end

endmodule
