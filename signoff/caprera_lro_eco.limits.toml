include = "signoff/caprera_lro.limits.toml"
