include = "signoff/ucluelet_llc.limits.toml"
design = "design.json"
