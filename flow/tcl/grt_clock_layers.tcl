# Global route preparation of a lowpower level: the released preparation, then the clock nets on the layers that
# the tree's estimate assumes (cts_prepare.tcl estimates clock wires on M5)
# In the lowpower dar_desc the tree read 325.0 ps of mean insertion at SS after its step and 377.4 ps at global
# route: the wires into the gated branches' clock gates took detours on the lower layers, twice the estimated
# capacitance on the root's half net (clknet_1_1__leaf_clk, 36 fF against 18) and 81 ps instead of 37 ps into
# u_build's level gate. The released dar_desc moved 14.6 ps between the same steps.
source [file dirname [info script]]/grt_prepare.tcl
set_routing_layers -clock $::env(GRT_CLOCK_LAYERS)
