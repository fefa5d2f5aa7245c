# Top level, scan shift mode

# Scan clock of the core chains
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan clock of the APB chain
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the partitions by 10%, because their views rest on the typical-only SRAM views inside them.
set partitions [get_cells {u_lane* u_desc}]
set_timing_derate -early -cell_delay 0.90 $partitions
set_timing_derate -late -cell_delay 1.10 $partitions

# Hold scan_en high, so that this mode times the chains as they shift. A free enable would reach the registers of
# both clocks from one port, and its delay on either clock would then be an unbounded crossing into the other domain.
# Capture is timed at speed in the functional mode.
set_case_analysis 1 [get_ports scan_en]

# Hold the base lanes' border flags at 0. The base lane ties them low, so its view has no arc to them, and
# addr*_border would otherwise be unconstrained. The final lane drives them from its output register.
set lane_revision [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]
if {$lane_revision eq "base"} {
    set_case_analysis 0 [get_pins u_lane*/addr_border*]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Hold the core reset inactive, as the tester does while the chains shift. The pin also masks axi_arvalid
# directly, and within the one-cycle bound below that output's shift budget would leave a negative margin.
set_case_analysis 1 [get_ports rst_n]

# Bound the raw resets to one core cycle into their synchronizers, because they are asynchronous at the pins.
# Their hold is left unchecked, since the synchronizers settle either order.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Core ports from the tester
set core_inputs [get_ports -filter "direction == input" {quad* addr* axi_*}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {quad* addr* axi_*}]
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan chains 0 to 22 run on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# APB ports from the tester
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chain 23 runs on pclk
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# Bound every path between clk and pclk to one core cycle, because the clocks are asynchronous and each crossing
# is a synchronized handshake or data that it holds. Hold is left unchecked, since the handshake settles either order.
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
