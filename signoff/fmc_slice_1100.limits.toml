# Burrow-FMC partition (one render-cache slice), 1.1 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 50000                    # twice the planned 25,000: a ceiling, not the target

[limits]
ir_drop_pct = 1.5                # the partition's share of 3 % per rail

[routing]
top_layer = "M6"                 # partitions route M1 to M6

[power]
macro_mw.fakeram_256x64 = 5.0    # 5 mW taken for each SRAM macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                # core clock of the 1.1 GHz grade at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.030]  # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"              # outline at the specification's 52 % utilization (15,559 um2 routed), 1 % for row and track rounding
max = 15700.0
