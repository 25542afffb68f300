include = "signoff/gse.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/gse"                       # signoff run ... -D build=FOLDER judges another build of the flow

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own synchronizer chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
stages = 3
reason = "APB request toggle into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge"]
stages = 2
reason = "core acknowledge toggle into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_word", "u_apb_regs.held_write", "u_apb_regs.held_halt"]
reason = "access held in apb_clk until the synchronized request has been acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "answer held in core_clk until the synchronized acknowledge has been seen"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S TABLE
# Scan ports in the functional mode, and every port in scan shift, keep the functional budgets of their group.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["mc_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
