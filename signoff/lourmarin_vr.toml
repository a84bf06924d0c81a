include = "signoff/lourmarin_vr.limits.toml"
design = "design.json"
