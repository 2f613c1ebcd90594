include = "signoff/caprera_lro.limits.toml"

# MARGIN FOR METAL ECOS
# 1% of the core period at every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.007

[[goal]]
figure = "hold_slack_ns"
min = 0.007

# POWER
# Workload power with every macro clock gated by its access, from 193.1 mW at release 1.0
[[goal]]
figure = "power_mw"
max = 140
