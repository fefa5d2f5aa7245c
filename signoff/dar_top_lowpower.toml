include = "signoff/dar_top_lowpower_common.toml"
name = "dar_top-lowpower"
design = "designs/dar_top_lowpower.json"

# The top rebuilt from the lowpower RTL with four lowpower lanes and the lowpower descriptor partition
[vars]
rev = "lowpower"

[files]
synth = "build/flow/results/asap7/dar_top/lowpower/1_2_yosys.v"
odb = "build/flow/results/asap7/dar_top/lowpower/6_final.odb"
gds = "build/flow/results/asap7/dar_top/lowpower/6_final.gds"

# The lowpower top keeps the base top's outline and pins, so that the SoC's integration does not change
[frozen]
start = "build/flow/results/asap7/dar_top/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# Limits, not predictions: 10% below the checked block's 112.77 mW, and the checked top's own standard cells
[[goal]]
figure = "power_mw"
max = 101.5

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 4.0613
