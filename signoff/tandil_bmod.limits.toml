# Modulator bank top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 40000                          # twice the top's own planned 20,000 cells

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
name = "hclk"
modes = ["func"]
period_ns = 4.0                        # 250 MHz fabric clock, asynchronous to clk

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz on both clocks

[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]               # tready is held to the stream's own budget

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[limits]
ir_drop_pct = 2.0                      # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_symbol_msps"           # slowest carrier's symbol rate over the sustained workload
min = 33.2

[[goal]]
figure = "bench_dac_msps"              # DAC samples per microsecond over the sustained workload
min = 1062.0

[[goal]]
figure = "die_area_um2"                # the L's bounding box: W = 3P + 2 x 12 um + 30 um, H = 2P + 24 um
max = 111000                           # P = 120.96 um from the partition's 52% utilization
