include = "signoff/rs_cluster.limits.toml"
design = "design.json"
