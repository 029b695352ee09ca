include = ["signoff/baq_chip_eco1.limits.toml", "signoff/baq_chip_common.toml"]
design = "build/eco/tree/design.json"
patience = 4
