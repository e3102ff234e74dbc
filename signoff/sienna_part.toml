include = "signoff/sienna_part.limits.toml"
design = "designs/sienna_part.json"

[files]
synth = "build/sienna_part/1_synth.v"
odb = "build/sienna_part/9_final.odb"
gds = "build/sienna_part/9_final.gds"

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

# Scan outputs follow a functional flop outside test and are bounded, not budgeted
[[timing.port]]
name = "scan_out*"
modes = ["func"]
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

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, from the scan inputs through every scan flop to the scan outputs, which the RTL ties low"

[[allow]]
what = "unread_input"
names = [
  "pcfg_data[127]", "pcfg_data[126]", "pcfg_data[95]", "pcfg_data[94]", "pcfg_data[63]", "pcfg_data[62]", "pcfg_data[61]", "pcfg_data[60]",
  "pcfg_data[59]", "pcfg_data[58]", "pcfg_data[57]", "pcfg_data[56]", "pcfg_data[55]", "pcfg_data[54]", "pcfg_data[53]", "pcfg_data[52]",
  "pcfg_data[51]", "pcfg_data[50]", "pcfg_data[49]", "pcfg_data[48]", "pcfg_data[31]", "pcfg_data[30]", "pcfg_data[29]", "pcfg_data[28]",
  "pcfg_data[27]", "pcfg_data[26]", "pcfg_data[25]", "pcfg_data[24]", "pcfg_data[23]", "pcfg_data[22]", "pcfg_data[21]", "pcfg_data[20]",
  "pcfg_data[19]", "pcfg_data[18]", "pcfg_data[17]", "pcfg_data[16]", "pcfg_data[15]", "pcfg_data[14]", "pcfg_data[13]", "pcfg_data[12]",
  "pcfg_data[11]", "pcfg_data[10]", "pcfg_data[9]", "pcfg_data[8]", "pcfg_data[7]", "pcfg_data[6]", "pcfg_data[5]", "pcfg_data[4]",
  "pcfg_data[3]", "pcfg_data[2]", "pcfg_data[1]",
]
reason = "reserved bits of the configuration image, which the top drives low and the partition leaves unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the mrg_clk tree to the ch_clk tree; each holds the shifted bit for half a scan_clk cycle against the skew between the trees"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ts_gray"]
reason = "timestamp from the top, Gray coded, so one bit changes per mrg_clk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["pcfg_gen"]
reason = "configuration generation from the top, Gray coded, one step per packet"

[[crossing]]
scheme = "synchroniser"
from = ["u_strm_fifo.read_gray[*]_reg", "u_strm_fifo.write_gray[*]_reg"]
reason = "stream FIFO pointers, Gray coded"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush_ctl.request_reg", "u_flush_ctl.ack_reg", "u_flush_ctl.flush_reg", "u_flush_ctl.request_cause[*]_reg"]
reason = "four-phase flush handshake; the ch_clk side returns its flush level beside the acknowledge, so that a request withdrawn by mrg_rst_n is raised again only once both are low; the cause is set with the request and held while it stands"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush_ctl.activity[1]_reg"]
reason = "ch_clk activity toggle, which changes every second ch_clk cycle and is watched on mrg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_shadow.request_reg", "u_cfg_shadow.acknowledge_reg", "u_cfg_shadow.copies[*]_reg"]
reason = "configuration watcher: its request toggle to ch_clk and the acknowledge back, and the Gray count of image copies that it follows on mrg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_shadow.request_count[*]_reg", "u_cfg_shadow.request_many_reg"]
reason = "set with each watcher request and held until its acknowledge returns; taken on ch_clk at the first edge after the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_strm_fifo.loss_taken[*]_reg"]
reason = "sum of the loss counts that the port has handed over; it stops changing once a flush request holds the read side empty, at least two ch_clk cycles before the synchronized request raises flush, and the packer copies it into one register on ch_clk while no flush lasts and holds the copy while the flush lasts, when it alone is used"

[[crossing]]
scheme = "qualified"
from = ["pcfg_data"]
reason = "configuration image, copied when the synchronized generation changes or a synchronized watcher request finds the copy old, and applied after two more stable cycles; the top holds it for 16 ns after each change"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in shift mode; outside test it follows the last flop of its chain, whichever clock that flop is on, and nothing samples it"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n", "mrg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through two-flop reset synchronizers in each domain that uses them"
