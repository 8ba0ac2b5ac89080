include = "signoff/tumut_eet.limits.toml"
design = "designs/tumut_eet.json"
