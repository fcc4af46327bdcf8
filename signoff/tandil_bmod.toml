include = "signoff/tandil_bmod.limits.toml"
design = "design.json"

[files]
synth = "build/top/results/asap7/tandil_bmod/base/1_2_yosys.v"
odb = "build/top/results/asap7/tandil_bmod/base/6_final.odb"
gds = "build/top/results/asap7/tandil_bmod/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/tandil_bmod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/tandil_bmod_shift.sdc"]

# The slot-0 mark is sampled with the strobe, so it takes the strobe's budget.
[[timing.port]]
name = "frame_start"
modes = ["func"]
input_ns = [0.0, 0.470]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "bmod_partition"
lef = "build/partition/abstract/bmod_partition.lef"
gds = "build/partition/results/asap7/bmod_partition/base/6_final.gds"
lib = { slow = "build/partition/abstract/bmod_partition_slow.lib", typical = "build/partition/abstract/bmod_partition_typical.lib", fast = "build/partition/abstract/bmod_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while clk is low, where each core chain leaves a partition, so that every crossing between levels holds for half a cycle in scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously at the pin and released through the reset synchronizer"
