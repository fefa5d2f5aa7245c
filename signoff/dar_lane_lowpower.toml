include = "signoff/dar_lane_common.toml"
name = "dar_lane-lowpower"
design = "designs/dar_lane_lowpower.json"

[files]
synth = "build/flow/results/asap7/dar_lane/lowpower/1_2_yosys.v"
odb = "build/flow/results/asap7/dar_lane/lowpower/6_final.odb"
gds = "build/flow/results/asap7/dar_lane/lowpower/6_final.gds"

# Tie-offs
[[allow]]
what = "constant_output"
names = ["fwd_fill_target[15]", "fwd_fill_target[16]", "fwd_fill_target[17]", "fwd_fill_target[18]", "fwd_fill_target[19]"]
reason = "A lane forwards target fields 1 to 3 as 0 to 2, so the last field it forwards is always empty."

# The lowpower lane keeps the routed base lane's outline and pins, so that the SoC's integration does not change
[frozen]
start = "build/flow/results/asap7/dar_lane/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# Limits, not predictions: the checked state's final lane, from its sign-off run
[[goal]]
figure = "power_mw"
max = 13.55

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 6.2505
