# ==============================================================================
# sft_part.toml
# Sign-off configuration of the partition
# ==============================================================================

include = ["signoff/sft_part.limits.toml", "signoff/sft_part.sources.toml"]
design  = "designs/sft_part.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[vars]
work    = "build/sft_part"
variant = "eco"

[files]
synth = "$work/results/asap7/sft_part/base/1_2_yosys.v"
odb   = "$work/results/asap7/sft_part/$variant/6_final.odb"
gds   = "$work/results/asap7/sft_part/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sft_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sft_part.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
# The top never sends what its report buffer copies during a reset, so only
# the partition's own ports show the status that a reset leaves.
[[extra_bench]]
top      = "sft_part_tb"
files    = ["tb/sft_part_tb.sv"]
plusargs = ["+test=status_reset +seed=1", "+test=status_reset +seed=2"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets against the mean clock arrival at the partition's registers. The
# first entry that names a port binds, so each interface comes ahead of the
# "*" entries, which hold the scan ports. Minimum delays are the same in both
# modes.
[[timing.port]]
name       = ["bank_req_*"]
modes      = ["func", "shift"]
input_ns   = [0.005, 0.560]

[[timing.port]]
name       = ["lane_rsp_*"]
modes      = ["func", "shift"]
input_ns   = [0.000, 0.535]

[[timing.port]]
name       = ["bank_rsp_*"]
modes      = ["func", "shift"]
output_ns  = [-0.005, 0.625]

[[timing.port]]
name       = ["lane_req_*"]
modes      = ["func", "shift"]
output_ns  = [-0.015, 0.665]

[[timing.port]]
name       = ["grid_*"]
modes      = ["func", "shift"]
input_ns   = [0.005, 0.675]
output_ns  = [-0.005, 0.725]

[[timing.port]]
name       = ["src_*"]
modes      = ["func", "shift"]
input_ns   = [0.015, 0.635]

[[timing.port]]
name       = ["ctl_*"]
modes      = ["func", "shift"]
input_ns   = [0.065, 0.630]

[[timing.port]]
name       = ["sts_*"]
modes      = ["func", "shift"]
output_ns  = [-0.055, 0.425]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_ns   = [0.065, 0.535]
output_ns  = [-0.005, 0.425]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_ns   = [-0.035, 2.0]
output_ns  = [-0.005, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en and its resets come synchronized from the top, so test_mode has no load inside it; the port keeps the partition's test controls the same as the top's"
