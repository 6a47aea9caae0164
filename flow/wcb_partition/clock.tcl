# Partition clock tree: one tree on clk, SRAMs hung on it afterwards

# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# the registers that feed them, which costs hold buffers at every SRAM input. Their clock
# pins are taken off before the tree is built and hung on the register tree afterwards.
set sram_clock_pins [macro_clock_pins $sram_masters clk]
foreach entry $sram_clock_pins { [lindex $entry 0] disconnect }

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

hang_on_register_tree $sram_clock_pins $cts_macro_buffer
