# The partition's sign-off settings for either kit

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Partial-row drains of every bank, at the top's ports
[[extra_bench]]
top = "drain_tb"
files = ["rtl/wcb_sync.sv", "rtl/wcb_reset_sync.sv", "rtl/wcb_domain_reset.sv", "rtl/wcb_store_port.sv", "rtl/wcb_intake.sv", "rtl/wcb_picker.sv", "rtl/wcb_read_port.sv", "rtl/wcb_error_log.sv", "rtl/wcb_clear.sv", "rtl/wcb_config_sync.sv", "rtl/wcb_ring_node.sv", "rtl/wcb_ring_core_bridge.sv", "rtl/wcb_top.sv", "tests/drain_tb.sv"]
plusargs = ["+test=drain"]

[[mode]]
name = "func"
sdc = ["constraints/wcb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_partition_shift.sdc"]

# Spine budgets, derived in the partition's functional constraints from the
# top's register and the longest spine wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.035, 0.46]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Shift: 40% of the period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.035, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
