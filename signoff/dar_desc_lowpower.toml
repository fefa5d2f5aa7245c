include = "signoff/dar_desc.limits.toml"
name = "dar_desc-lowpower"
design = "designs/dar_desc_lowpower.json"
[files]
synth = "build/flow/results/asap7/dar_desc/lowpower/1_2_yosys.v"
odb = "build/flow/results/asap7/dar_desc/lowpower/6_final.odb"
gds = "build/flow/results/asap7/dar_desc/lowpower/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dar_desc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dar_desc_shift.sdc"]

# Lookups, which drive the SRAM addresses, from the top's lookup register
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.012, 0.468]
output_ns = [0.0, 0.562]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Tables, into the top's fill register below the partition
[[timing.port]]
name = ["table_*"]
modes = ["func"]
output_ns = [0.0, 0.468]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Other inputs from top registers
[[timing.port]]
name = ["rst_n", "flush", "reply_*"]
modes = ["func"]
input_ns = [0.012, 0.562]
output_ns = [0.0, 0.562]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every other interface to the top is registered on both sides, with 40% of the cycle on each.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.562]
output_ns = [0.0, 0.562]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Ports that top registers drive, in scan shift
[[timing.port]]
name = ["rst_n", "flush", "lookup_*", "reply_*"]
modes = ["shift"]
input_ns = [0.012, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped to scan flops and stitched into four chains after placement, so the synthesized netlist has neither the chains nor the scan outputs"

# Tag SRAMs
[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# Descriptor SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Table store
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The lowpower partition keeps the released partition's outline and pins
[frozen]
start = "build/flow/results/asap7/dar_desc/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# Limits, not predictions: the checked state's dar_desc, from its sign-off run
[[goal]]
figure = "power_mw"
max = 54.51

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.0915
