include = ["signoff/sapele_esm.limits.toml", "signoff/sapele_esm_layout.toml"]
design = "design.json"

# modes, the first is the main one
[[mode]]
name = "high"
sdc = ["constraints/sapele_esm_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/sapele_esm_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapele_esm_shift.sdc"]

