# Burrow-FMC top level, 1.1 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 30000                    # twice the top's own planned 15,000: a ceiling, not the target

[limits]
ir_drop_pct = 1.5                # the top's share of 3 % per rail

[routing]
top_layer = "M7"                 # the top routes M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 5.0    # 5 mW taken for each SRAM macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                # core clock of the 1.1 GHz grade at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.030]  # hold, setup

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                  # register ring, 250 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["evict*"]
modes = ["func"]
input_pct = [0.0, 40.0]          # eviction ports, 40 % of the period in and out (364 ps), the 1.0 GHz grade's share
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_pct = [0.0, 50.0]          # fabric port, 50 % of the period in and out (455 ps), the 1.0 GHz grade's share
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]            # register ring, 1.8 ns in and out
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]          # other functional-mode ports (scan pins seen in func)
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]          # every port in scan shift, against the 100 MHz clock
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_sector"   # FIGURE cycles_per_sector of the workload run, slowest slice
max = 3.0

[[goal]]
figure = "die_area_um2"              # four partitions at 52 %, channels of at most 12 um and the north strip (107,076 um2 routed), 1 % for rounding
max = 108100.0
