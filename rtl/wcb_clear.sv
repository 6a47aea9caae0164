// Clear sequence: stops both ports, waits for the store side to empty, then
// feeds one unit-stride warp of zeros per row through the normal intake, so
// that every row of every bank is written with a valid codeword. It stays busy
// until the last rounds are written and every credit is back.
module wcb_clear
  import wcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  store_idle,
  input  logic                  credits_full,
  input  logic                  push,

  output logic                  busy,
  output logic                  busy_next,
  output logic                  done,
  output logic                  feed_mode,
  output logic [ROW_BITS-1:0]   feed_row
);

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_FEED,
    CLEAR_FINISH
  } clear_state_t;

  clear_state_t state;
  clear_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      CLEAR_IDLE: begin
        if (start) begin
          state_next = CLEAR_DRAIN;
        end
      end
      CLEAR_DRAIN: begin
        if (store_idle) begin
          state_next = CLEAR_FEED;
        end
      end
      CLEAR_FEED: begin
        if (push && (feed_row == '1)) begin
          state_next = CLEAR_FINISH;
        end
      end
      default: begin
        if (store_idle && credits_full) begin
          state_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  assign busy_next = (state_next != CLEAR_IDLE);
  assign busy = (state != CLEAR_IDLE);
  assign feed_mode = (state == CLEAR_FEED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_IDLE;
      feed_row <= '0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      if (state == CLEAR_DRAIN) begin
        feed_row <= '0;
      end else if (feed_mode && push) begin
        feed_row <= feed_row + 1'b1;
      end
      if ((state == CLEAR_FINISH) && (state_next == CLEAR_IDLE)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
