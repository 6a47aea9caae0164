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

  // Combining entries per bank, 8 to 16. The credit loop is 7 cycles, so 8 is the floor,
  // and 15 brings the partition nearest its planned 22,000 cells.
  localparam int COMBINE_DEPTH = 15;
  localparam int IDLE_DRAIN_CYCLES = 16;

  localparam int RING_BITS = 48;

endpackage
