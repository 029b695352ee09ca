include = ["signoff/baq_chip.limits.toml", "signoff/baq_chip_common.toml"]
design = "design.json"
patience = 4

# the final database of the main build by default; -D stage=3_place or -D flow=... judges another
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/results/ihp-sg13g2/baq_chip/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/baq_chip/base/$stage.odb"
gds = "$flow/results/ihp-sg13g2/baq_chip/base/6_final.gds"
