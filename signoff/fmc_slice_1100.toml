# fmc_slice at the 1.1 GHz grade: the core clock at 909 ps, on the same
# layout as the 1.0 GHz grade
include = ["signoff/fmc_slice_1100.limits.toml", "signoff/fmc_slice.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/fmc_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/fmc_slice.shift.sdc"]

# Partition port budgets, derived from the top's in the flow document
[[timing.port]]
name = ["evict_*"]
modes = ["func"]
input_ns = [0.0, 0.4136]
output_ns = [0.0, 0.4136]

[[timing.port]]
name = ["egr_*", "desc_req_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["desc_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The workload runs at this grade's period, as the power check asks: the
# bench's workload run with the 909 ps clock, which the bench reads first.
[power]
workload = "test=workload,seed=1 +period_ns=0.909"
