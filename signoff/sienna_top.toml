include = "signoff/sienna_top.limits.toml"
design = "designs/sienna_top.json"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Hardened partition
[[macro]]
name = "sienna_part"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/sienna_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sienna_top_shift.sdc"]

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
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
