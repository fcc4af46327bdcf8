include = "signoff/bmod_partition.limits.toml"
design = "designs/bmod_partition.json"

[files]
synth = "build/partition/results/asap7/bmod_partition/base/1_2_yosys.v"
odb = "build/partition/results/asap7/bmod_partition/base/6_final.odb"
gds = "build/partition/results/asap7/bmod_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/partition/bmod_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/partition/bmod_partition_shift.sdc"]

# PORT BUDGETS
# Every partition port is registered at its pin and timed to a top register up to about 300 um away,
# as derived in the specification under Partition ports.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.540]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 3.0]                # the same top registers and tree as in functional operation
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
