# The partition's power at the twisted-pair period, for the power section of the specification. Only the
# power check is run with it.
include = ["signoff/fmtrx_eq.toml"]
name = "fmtrx_eq"

[power]
mode = "func_tp"
workload = "test=workload +period_ns=14.153"
