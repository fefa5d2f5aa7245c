# Top, lowpower state, with the lowpower partitions
include = "signoff/dar_top.limits.toml"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dar_top_func.sdc"]
vars = { REV = "$rev" }

[[mode]]
name = "shift"
sdc = ["constraints/dar_top_shift.sdc"]
vars = { REV = "$rev" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped to scan flops and stitched into chains by location after placement, so the synthesized netlist has neither the chains nor the scan outputs"

# Address lanes, hardened
[[macro]]
name = "dar_lane"
lef = "build/abstract/dar_lane-$rev/dar_lane.lef"
gds = "build/dar_lane-$rev/final.gds"
lib = { slow = "build/abstract/dar_lane-$rev/dar_lane_slow.lib", typical = "build/abstract/dar_lane-$rev/dar_lane_typical.lib", fast = "build/abstract/dar_lane-$rev/dar_lane_fast.lib" }
report = "build/signoff/dar_lane-$rev/report.json"

# Descriptor partition, hardened
[[macro]]
name = "dar_desc"
lef = "build/abstract/dar_desc-lowpower/dar_desc.lef"
gds = "build/dar_desc-lowpower/final.gds"
lib = { slow = "build/abstract/dar_desc-lowpower/dar_desc_slow.lib", typical = "build/abstract/dar_desc-lowpower/dar_desc_typical.lib", fast = "build/abstract/dar_desc-lowpower/dar_desc_fast.lib" }
report = "build/signoff/dar_desc-lowpower/report.json"

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Fixed AXI4 fields and unread bits
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "Every fetch is one 32-byte beat at a 32-byte aligned address (arlen 0, arsize 5, INCR), with fixed cache and protection attributes"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_rlast", "axi_rresp[0]"]
reason = "The registers are 32-bit words, every read is a single beat, and only rresp[1] (SLVERR or DECERR) marks a failed fetch"

# Scan inputs, in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in functional mode, so every scan flop takes its functional input and scan_in changes no register"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asynchronous at the pin and enters only its two-flop synchronizer"

# APB reset
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "The APB reset is asynchronous at the pin and enters only its two-flop synchronizer on pclk"

# Core reset state to the APB side
[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset_n"]
modes = ["func"]
reason = "The synchronized core reset is resynchronized on pclk, so that APB accesses to core registers fail while the core is in reset"

# Handshake requests from pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_request", "u_apb.invalidate_request", "u_apb.read_request", "u_apb.error_ack"]
reason = "Level requests and acknowledges of the four-phase handshakes, each through a two-flop synchronizer"

# Handshake acknowledges from clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.settings_ack", "u_cdc.settings_valid", "u_fill.invalidate_done", "u_cdc.read_ack", "u_cdc.error_request"]
reason = "Level acknowledges, the settings copy flag, the invalidate completion and the error request, each through a two-flop synchronizer"

# Settings copy from pclk to clk
[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_heap_base", "u_apb.settings_base_set"]
to = ["u_cdc.heap_base", "u_cdc.base_set"]
reason = "The settings are held while settings_request is high, and the core side takes them only on the synchronized request"

# Counter select from pclk to clk
[[crossing]]
scheme = "qualified"
from = ["u_apb.read_select"]
to = ["u_cdc.read_data"]
reason = "The select is held while read_request is high, and the counter value is taken only on the synchronized request"

# Counter value from clk to pclk
[[crossing]]
scheme = "qualified"
from = ["u_cdc.read_data"]
to = ["u_apb.apb_prdata"]
reason = "The counter value is held until read_ack falls, and the APB side takes it only on the synchronized acknowledge"

# Failed handle from clk to pclk
[[crossing]]
scheme = "qualified"
from = ["u_cdc.error_report_handle"]
to = ["u_apb.fail_handle"]
reason = "The failed handle is held while error_request is high, and the APB side takes it only on the synchronized request"
