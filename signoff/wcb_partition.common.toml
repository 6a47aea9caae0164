# The partition's sign-off settings for either kit

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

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
