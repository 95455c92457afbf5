include = "signoff/rs_tile.limits.toml"
design = "designs/rs_tile.json"
