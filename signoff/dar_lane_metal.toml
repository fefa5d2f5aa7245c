include = "signoff/dar_lane_common.toml"
name = "dar_lane-metal"
design = "designs/dar_lane_final.json"

# Scratch variant of the final lane with one metal-only change (make metal-eco), not released
[files]
synth = "build/flow/results/asap7/dar_lane/final/1_2_yosys.v"
odb = "build/flow/results/asap7/dar_lane/final_metal/6_final.odb"
gds = "build/flow/results/asap7/dar_lane/final_metal/6_final.gds"

# Tie-offs
[[allow]]
what = "constant_output"
names = ["fwd_fill_target[15]", "fwd_fill_target[16]", "fwd_fill_target[17]", "fwd_fill_target[18]", "fwd_fill_target[19]"]
reason = "A lane forwards target fields 1 to 3 as 0 to 2, so the last field it forwards is always empty."

# Only metal may differ from the routed final lane, whose pins and outline the final top was built against
[frozen]
start = "build/flow/results/asap7/dar_lane/final/6_final.odb"
keep = ["base_layers", "pins", "outline"]
