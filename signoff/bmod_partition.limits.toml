# Modulator partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000                          # twice the planned 26,000 cells

[timing]
max_slew_ns = 0.150                    # A0 rules

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.028]        # hold (A0), setup; every clock in every mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412                     # 1.0625 GHz core clock at SS, 0.63 V, 100 C

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz

[limits]
ir_drop_pct = 1.0                      # the partition's share of the 3% static drop

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "die_area_um2"                # the square outline that 52% utilization gives: P = 120.96 um
max = 14641                            # 121 um square
