include = ["signoff/baq_chip_eco1.limits.toml", "signoff/baq_chip_common.toml"]
design = "build/eco/tree/design.json"
patience = 4

# the ECO's final database by default
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/results/ihp-sg13g2/baq_chip/eco1/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/baq_chip/eco1/$stage.odb"
gds = "$flow/results/ihp-sg13g2/baq_chip/eco1/6_final.gds"

# against the released database
[frozen]
start = "$flow/results/ihp-sg13g2/baq_chip/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
