include = "signoff/eet_plane.limits.toml"
design = "designs/eet_plane.json"
