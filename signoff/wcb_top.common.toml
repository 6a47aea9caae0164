# The top's sign-off settings for either kit

# The top holds over 160,000 cells besides the eight partitions
patience = 3

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Partial-row drains of every bank, at the ports
[[extra_bench]]
top = "drain_tb"
files = ["tests/drain_tb.sv"]
plusargs = ["+test=drain"]

[[mode]]
name = "func"
sdc = ["constraints/wcb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_top_shift.sdc"]

# Scan ports in func: 20% of the period outside, the rest for the chains' ends and crossings
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and scan_en
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Shift: 40% of the period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside resets, asserted asynchronously into a two-flop synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.corr_en", "u_ring_node.drain_threshold", "u_ring_node.inj_bank", "u_ring_node.inj_pos0",
        "u_ring_node.inj_pos1", "u_ring_node.inj_double", "u_ring_node.arm_req", "u_ring_node.req_toggle",
        "u_config_sync.arm_seen", "u_ring_bridge.req_seen"]
reason = "ring configuration levels, the injection arm request and its acknowledge, and the core register handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_set"]
reason = "held by the ring node from the request toggle until the acknowledge, and sampled in the core only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.core_data"]
reason = "held by the core responder from its capture until the next request, and sampled in the ring domain only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
