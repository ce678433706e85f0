include = "signoff/tsu_bank.limits.toml"
design = "designs/tsu_bank.json"

[files]
synth = "build/tsu_bank/synth.v"
odb = "build/tsu_bank/final.odb"
gds = "build/tsu_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_bank_shift.sdc"]

# PORT BUDGETS
# The partition's share of each cycle that crosses its boundary. The
# functional figures and their reasons stand in the functional SDC.
[[timing.port]]
name = ["bank_id", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["ctl_wr_la", "ctl_pop_valid"]
modes = ["func"]
input_ns = [0.040, 0.450]

[[timing.port]]
name = ["ctl_*", "rst_n", "wbus_data", "wbus_mask", "fill_word"]
modes = ["func"]
input_ns = [0.040, 0.600]

[[timing.port]]
name = ["ctl_wr_la_thru", "ctl_pop_valid_thru"]
modes = ["func"]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["ctl_*_thru", "rst_n_thru", "wbus_data_thru", "wbus_mask_thru", "fill_word_thru"]
modes = ["func"]
output_ns = [0.0, 0.161]

[[timing.port]]
name = ["scan_en_thru"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["rbus_data"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["rbus_data_thru"]
modes = ["func"]
output_ns = [0.0, 0.312]

[[timing.port]]
name = ["bank_rdata_chain", "lane_chain"]
modes = ["func"]
input_ns = [0.040, 0.410]

# The own slot, bits 63 to 0, has 0.520; the passed slots bind.
[[timing.port]]
name = ["bank_rdata", "lane_data"]
modes = ["func"]
output_ns = [0.0, 0.352]

[[timing.port]]
name = ["bist_fail", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ctl_*_thru", "rst_n_thru", "wbus_data_thru", "wbus_mask_thru", "fill_word_thru", "rbus_data_thru", "lane_data", "bank_rdata"]
modes = ["shift"]
output_ns = [0.0, 3.773]

# The scan enable leaves through the end of its own buffer tree.
[[timing.port]]
name = ["scan_en_thru"]
modes = ["shift"]
output_ns = [0.0, 2.973]

[[timing.port]]
name = ["ctl_*", "rst_n", "wbus_data", "wbus_mask", "fill_word", "rbus_data", "bank_rdata_chain", "lane_chain"]
modes = ["shift"]
input_ns = [0.040, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# POWER
# Activity of bank 0 in the full-load phase of the workload run
[power]
workload = "test=workload"
from_ns = "fullload_start_ns"
to_ns = "fullload_end_ns"
