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
# STRUCTURE
# Inputs that the engine ignores by the Interface specification, sections "Descriptors" and "Registers".
[[allow]]
what = "unread_input"
names = ["host_desc_data[3]", "host_desc_data[4]", "host_desc_data[5]", "host_desc_data[6]", "host_desc_data[7]",
         "host_desc_data[69]", "host_desc_data[70]", "host_desc_data[71]",
         "host_desc_data[109]", "host_desc_data[110]", "host_desc_data[111]", "host_desc_data[112]",
         "host_desc_data[113]", "host_desc_data[114]", "host_desc_data[115]", "host_desc_data[116]",
         "host_desc_data[117]", "host_desc_data[118]", "host_desc_data[119]", "host_desc_data[120]",
         "host_desc_data[121]", "host_desc_data[122]", "host_desc_data[123]", "host_desc_data[124]",
         "host_desc_data[125]", "host_desc_data[126]", "host_desc_data[127]"]
reason = "reserved descriptor fields (bits 7:3, 71:69 and 127:109), which the specification ignores"

[[allow]]
what = "unread_input"
names = ["host_desc_data[32]", "host_desc_data[33]", "host_desc_data[34]", "host_desc_data[72]", "host_desc_data[73]"]
reason = "the base's bits 2:0 and the stride or index list's bits 1:0, which the specification ignores for every kind (elements are 8-byte words, index words 4-byte)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are at word addresses; the specification ignores apb_paddr[1:0]"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
         "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "CTRL.HALT (bit 0) is the only register bit that takes written data; a write to a counter clears it whatever the data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# CROSSINGS
# Registers go by their names in the final netlist, where synthesis calls them NAME_reg.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own synchronizer chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg"]
stages = 3
reason = "APB request toggle into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_reg"]
stages = 2
reason = "core acknowledge toggle into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_word[*]_reg", "u_apb_regs.held_write_reg", "u_apb_regs.held_halt_reg"]
reason = "access held in apb_clk until the synchronized request has been acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data[*]_reg", "u_apb_regs.response_error_reg"]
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
