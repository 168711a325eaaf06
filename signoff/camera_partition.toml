include = "signoff/camera_partition.limits.toml"
design = "designs/camera_partition.json"

[files]
synth = "build/camera_partition/synth.v"
odb = "build/camera_partition/final.odb"
gds = "build/camera_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/camera_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camera_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/camera_partition.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/camera_partition.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# Memories of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Partition budget: 600 ps of each core cycle outside the partition, 400 ps inside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
