include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"
patience = 3

[files]
synth = "build/flow_bank/synth/llc_bank.v"
def = "build/flow_bank/final/llc_bank.def"
gds = "build/flow_bank/final/llc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/llc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/llc_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# the top owns 40% of the period on the valids that the bank gate's enable takes from the ports, and 60%
# on every other port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "req_line*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "req_write"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "req_pid*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "req_txn*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "req_mask*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "req_wdata*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "rsp_ready"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "miss_ready"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "fill_mshr*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "fill_pid*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "fill_poison"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "fill_data*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "inject_double"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "inject_bit_a*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "inject_bit_b*"
input_ns = [0.0, 0.75]
