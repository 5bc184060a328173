include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.power.toml"]
design = "designs/llc_slice.json"
patience = 3

[files]
synth = "build/flow_top/synth/llc_slice.v"
def = "build/flow_top/final/llc_slice.def"
gds = "build/flow_top/final/llc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/llc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/llc_slice.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "llc_bank"
lef = "build/flow_bank/abstract/llc_bank.lef"
gds = "build/flow_bank/final/llc_bank.gds"
lib = { slow = "build/flow_bank/abstract/llc_bank_slow.lib", fast = "build/flow_bank/abstract/llc_bank_fast.lib", typical = "build/flow_bank/abstract/llc_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# the west and east budgets of the limits hold in the scan modes too
[[timing.port]]
name = "mesh_*"
modes = ["shift", "shift_aged"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mem_*"
modes = ["shift", "shift_aged"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports take a fifth of the shift period from the tester, and in function only the hold check matters
[[timing.port]]
name = "scan_*"
modes = ["shift", "shift_aged"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "func_aged"]
reason = "both resets are sampled by two-stage synchronizers in every domain that they reset; scan_mode bypasses them through one kept gate"

# clk and pclk handshakes: each toggle crosses through a two-stage synchronizer, and the words it announces
# stay held in their own domain until the far side has loaded them
[[crossing]]
scheme = "synchroniser"
from = ["u_partition_ctrl.u_cdc_config.request_toggle", "u_partition_ctrl.u_cdc_config.request_seen", "u_partition_ctrl.u_cdc_read.request_toggle", "u_partition_ctrl.u_cdc_read.acknowledge_toggle"]
reason = "toggle handshakes between pclk and clk, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_partition_ctrl.u_cdc_config.hold_index", "u_partition_ctrl.u_cdc_config.hold_data", "u_partition_ctrl.u_cdc_config.hold_arm"]
to = ["u_partition_ctrl.u_cdc_config.message_index", "u_partition_ctrl.u_cdc_config.message_data", "u_partition_ctrl.u_cdc_config.message_arm"]
reason = "configuration words held in pclk from the request toggle until its acknowledge, and loaded in clk on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_partition_ctrl.u_cdc_read.hold_address"]
to = ["u_partition_ctrl.u_cdc_read.clk_address"]
reason = "read address held in pclk from the request toggle until its acknowledge, and loaded in clk on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_partition_ctrl.u_read.data"]
to = ["u_partition_ctrl.u_apb.prdata"]
reason = "read data held in clk from the acknowledge toggle until the next request, and loaded in pclk on the synchronized acknowledge"

# the scan inputs reach only scan multiplexers, which scan_en holds at 0 in the functional modes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func", "func_aged"]
reason = "scan inputs carry no setup check in the functional modes, where every scan multiplexer and clock-gate test enable is held off; the shift modes time them against the shift clock"

# APB registers are word-aligned and at most 24 bits wide
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map addresses words, and bits 31 to 24 of every register are reserved"
