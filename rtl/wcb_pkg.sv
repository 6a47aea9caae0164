// Sizes shared by the top and the partition
package wcb_pkg;

  localparam int LANES = 32;
  localparam int BANKS = 16;
  localparam int PARTS = 8;
  localparam int BANKS_PER_PART = 2;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int ADDR_BITS = 13;
  localparam int ROW_BYTES = 8;
  localparam int CHECK_BITS = 8;

  // Combining entries per bank. The credit loop is 7 cycles, so 8 keeps one credit spare.
  localparam int COMBINE_DEPTH = 8;
  localparam int IDLE_DRAIN_CYCLES = 16;

  localparam int RING_BITS = 48;

endpackage
