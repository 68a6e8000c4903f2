include = "signoff/oloron_atcam.limits.toml"
design = "design.json"
