include = "signoff/dar_top_common.toml"
name = "dar_top-checked"
design = "designs/dar_top_checked.json"

# The routed final top with the descriptor check made from spare cells, in metal alone
# rev names the final lane's abstract, layout and Liberty, which the checked top keeps.
[vars]
rev = "final"

[files]
synth = "build/flow/results/asap7/dar_top/checked/1_2_yosys.v"
odb = "build/flow/results/asap7/dar_top/checked/6_final.odb"
gds = "build/flow/results/asap7/dar_top/checked/6_final.gds"

# Only metal and vias may differ from the final top of release 1.1
[frozen]
start = "build/flow/results/asap7/dar_top/final/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "outline"]
