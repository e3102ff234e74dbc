include = "signoff/sienna_part.limits.toml"
design = "designs/sienna_part.json"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/sienna_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sienna_part_shift.sdc"]

# North-edge budgets: the partition takes 600 ps of each mrg_clk cycle
[[timing.port]]
name = "strm_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "host_flush"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 4.0

# Scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
