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

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge", "u_bridge_core.idle", "u_bridge_fabric.request"]
reason = "the bridge's four-phase handshake: the request enters clk and the acknowledge and the core's idle flag enter hclk, each through a two-flop bmod_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.payload_addr", "u_bridge_fabric.payload_write", "u_bridge_fabric.payload_wdata"]
to = ["u_bridge_core.cmd_addr", "u_bridge_core.cmd_write", "u_bridge_core.cmd_wdata"]
reason = "the payload is loaded one hclk cycle before the request rises and held until the core half is idle, and the core half takes it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "the read data is held by the core half until the request falls, and the slave takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["u_part*.scan_out"]
to = ["scan_lockup_*_*"]
modes = ["func"]
reason = "each partition gates its scan outputs with test_mode, so in functional operation they stay at 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses are legal, so the byte address within a word is not decoded, and NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"
