include = "signoff/hermit_ppu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hermit_ppu/synth.v"
odb = "build/hermit_ppu/final.odb"
gds = "build/hermit_ppu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hermit_ppu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hermit_ppu.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hermit_ppu.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hermit_ppu.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "camera_partition"
lef = "build/camera_partition/views/camera_partition.lef"
gds = "build/camera_partition/final.gds"
lib = { slow = "build/camera_partition/views/camera_partition_SS.lib", typical = "build/camera_partition/views/camera_partition_TT.lib", fast = "build/camera_partition/views/camera_partition_FF.lib" }
report = "build/signoff/camera_partition/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# Ports that the specification leaves to the project: TAP, scan and test controls, and every
# port in the test modes, at 400 ps outside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["radar_tdata[91]", "radar_tdata[90]", "radar_tdata[89]", "radar_tdata[88]", "radar_tdata[87]", "radar_tdata[86]", "radar_tdata[85]", "radar_tdata[84]", "radar_tdata[83]", "radar_tdata[82]", "radar_tdata[81]", "radar_tdata[80]", "radar_tdata[79]", "radar_tdata[78]", "radar_tdata[77]", "radar_tdata[76]"]
reason = "the timestamp's bits 31:16 select nothing: the interpolation takes its odometry slot from bits 15:10 and its fraction from bits 9:0 (specification, Interpolation)"

[[allow]]
what = "constant_output"
names = ["paint_tdata[126]"]
reason = "bit 126 of a painted record is reserved and 0 (interface, painted record)"
