include = "signoff/sienna_top.limits.toml"
design = "designs/sienna_top.json"

[files]
synth = "build/sienna_top/1_synth.v"
odb = "build/sienna_top/8_final.odb"
gds = "build/sienna_top/8_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Hardened partition
[[macro]]
name = "sienna_part"
lef = "build/part_views/sienna_part.lef"
gds = "build/sienna_part/9_final.gds"
lib = { slow = "build/part_views/sienna_part_slow.lib", typical = "build/part_views/sienna_part_typical.lib", fast = "build/part_views/sienna_part_fast.lib" }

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

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, from scan_in[19:16] through its scan flops to scan_out[19:16], which the RTL ties low"

[[allow]]
what = "unread_input"
names = [
  "cfg_data[60]", "cfg_data[59]", "cfg_data[58]", "cfg_data[55]", "cfg_data[54]", "cfg_data[53]", "cfg_data[52]", "cfg_data[51]",
  "cfg_data[50]", "cfg_data[49]", "cfg_data[48]", "cfg_data[47]", "cfg_data[46]", "cfg_data[45]", "cfg_data[44]", "cfg_data[43]",
  "cfg_data[42]", "cfg_data[41]", "cfg_data[40]", "cfg_data[39]", "cfg_data[38]", "cfg_data[37]", "cfg_data[36]", "cfg_data[35]",
  "cfg_data[34]", "cfg_data[33]", "cfg_data[32]", "cfg_data[31]", "cfg_data[30]",
]
reason = "packet bits 60 to 58 and 55 to 32, which the interface defines as 0, and value bits 31 and 30, which no register holds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the host_clk tree to the mrg_clk tree; each holds the shifted bit for half a scan_clk cycle against the skew between the trees"

# Clock-domain crossings
# Signals into a partition are synchronized inside it; the partition's own
# crossings check proves those synchronizers.
[[crossing]]
scheme = "other"
from = ["u_ts_counter.ts_gray[*]_reg", "u_cfg.pcfg_gen[*]_reg", "u_cfg.g_partition[*].column_timing[*]_reg", "u_cfg.g_partition[*].latency[*]_reg", "u_cfg.g_partition[*].row_timing[*]_reg", "u_cfg.enable[*]_reg", "mrg_rst_n", "ch_rst_n*"]
to = ["u_part*.ts_gray", "u_part*.pcfg_gen", "u_part*.pcfg_data", "u_part*.mrg_rst_n", "u_part*.ch_rst_n"]
reason = "timestamp, configuration image and generation, and resets into a partition, each synchronized or qualified inside the partition"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in shift mode; outside test it follows the last flop of its chain here or in a partition, whichever clock that flop is on, and nothing samples it"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.read_gray[*]_reg", "u_out_fifo.write_gray[*]_reg"]
reason = "output FIFO pointers, Gray coded"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.tctrl_gen[*]_reg", "u_cfg.enable[*]_reg"]
reason = "TCTRL generation, Gray coded, and the partition enables, single bits held between packets"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.tctrl[*]_reg"]
reason = "TCTRL value, copied on mrg_clk when the synchronized generation changes and held for 16 ns after each change"

[[crossing]]
scheme = "reset"
from = ["mrg_rst_n", "host_rst_n", "u_out_fifo.write_flushing_reg"]
modes = ["func"]
reason = "asynchronous resets, and the output FIFO's write-side flush level that resets its read side, each released through a two-flop reset synchronizer"
