include = "signoff/bmod_partition.limits.toml"
design = "designs/bmod_partition.json"

[files]
synth = "build/partition/results/asap7/bmod_partition/base/1_synth.v"
odb = "build/partition/results/asap7/bmod_partition/base/6_final.odb"
gds = "build/partition/results/asap7/bmod_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/partition/bmod_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/partition/bmod_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
