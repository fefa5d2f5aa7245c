# Both copies of one module for the miter

# Flatten the checked copy and map its memories to word registers
# Remove the design's own checks and assumptions: they hold only in the environment that the bench gives, and
# the proof compares the ports under free inputs.
# Run opt -fine after memory_map so that each word becomes one enable flop. memory_map leaves a write enable and
# a flop a bit, and on those the solver takes minutes a step instead of seconds.
read_slang {checked_sources} --top {module}
hierarchy -top {module}
proc
flatten
chformal -remove
memory -nomap
memory_map
opt -fine
opt_clean
rename {module} checked_{module}
design -stash checked

# Flatten the lowpower copy the same way
read_slang {lowpower_sources} --top {module}
hierarchy -top {module}
proc
flatten
chformal -remove
memory -nomap
memory_map
opt -fine
opt_clean
rename {module} lowpower_{module}
design -stash lowpower

# Mark the ports, then expose every register that both copies have
design -copy-from checked -as checked_{module} checked_{module}
design -copy-from lowpower -as lowpower_{module} lowpower_{module}
setattr -set equiv_port 1 x:*
expose -dff -shared checked_{module} lowpower_{module}
write_rtlil {design}
write_json {netlist}
