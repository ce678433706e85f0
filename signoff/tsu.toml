include = "signoff/tsu.limits.toml"
design = "designs/tsu.json"
# The top holds eight copies of the partition: its checks take longer.
patience = 4

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu/closed.odb"
gds = "build/tsu/closed.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "tsu_bank"
lef = "build/tsu_bank/views/tsu_bank.lef"
gds = "build/tsu_bank/final.gds"
lib = { slow = "build/tsu_bank/views/tsu_bank_ss.lib", typical = "build/tsu_bank/views/tsu_bank_tt.lib", fast = "build/tsu_bank/views/tsu_bank_ff.lib" }

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
reason = "register request, a level held until the clk end acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack"]
reason = "register acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_write", "u_reg_front.request_address", "u_reg_front.request_data"]
reason = "held while the request is high and read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "held while the acknowledge is high and loaded only once the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# POWER
# Full-load phase of the workload run
[power]
workload = "test=workload"
from_ns = "fullload_start_ns"
to_ns = "fullload_end_ns"
