# burrow_fmc at the 1.1 GHz grade: the core clock at 909 ps, on the same
# layout as the 1.0 GHz grade
include = ["signoff/burrow_fmc_1100.limits.toml", "signoff/burrow_fmc.common.toml"]

[[macro]]
name = "fmc_slice"
lef = "build/fmc_slice/views/fmc_slice.lef"
gds = "build/fmc_slice/final/fmc_slice.gds"
lib = { slow = "build/fmc_slice/views/fmc_slice_SS.lib", typical = "build/fmc_slice/views/fmc_slice_TT.lib", fast = "build/fmc_slice/views/fmc_slice_FF.lib" }
# the partition counts by its own sign-off run at this grade
report = "build/signoff*/fmc_slice_1100/report.json"

[[mode]]
name = "func"
sdc = ["constraints/burrow_fmc.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/burrow_fmc.shift.sdc"]

# The workload runs at this grade's period, as the power check asks: the
# bench's workload run with the 909 ps clock, which the bench reads first.
[power]
workload = "test=workload,seed=1 +period_ns=0.909"
