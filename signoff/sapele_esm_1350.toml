include = ["signoff/sapele_esm_1350.limits.toml", "signoff/sapele_esm_layout.toml"]
design = "design_1350.json"

# modes, the first is the main one
[[mode]]
name = "high"
sdc = ["constraints/sapele_esm_1350_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/sapele_esm_1350_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapele_esm_1350_shift.sdc"]

