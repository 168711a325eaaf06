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

# Scan outputs outside shift, ahead of the entries that would take a chain end
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last register of each chain drives its scan_out pin; outside shift nothing reads scan_out, so it does not matter which clock the chain's last register is on"

# Scan inputs in the functional modes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_camera*.scan_in"]
modes = ["func", "mbist"]
reason = "scan_en is 0 in these modes and every load of scan_in is a scan flop's SI pin, which the flop does not read then, so the constraints time no setup from scan_in here (make check-scan-inputs proves this on the final netlists)"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "core reset, asserted asynchronously and released into core_clk by its reset synchronizer (u_core_reset)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
reason = "register port reset, asserted asynchronously and released into reg_clk by its reset synchronizer (u_reg_reset)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "bist_enable", "bist_start", "tdo"]
reason = "the TAP's own asynchronous reset, so that it resets without tck as the interface requires; with TMS high while trst_n rises, each of these registers takes its reset value on the next tck edge as well, so the release may meet any edge"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "request level into core_clk (u_register_port.u_request_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_state"]
reason = "taken and done levels back into reg_clk (u_register_port.u_core_state_sync). The register side starts a request only when it sees both bits low and ends one only on the done bit. Done rises only at 01 to 11, when an access finishes or a core reset ends one that the core side has taken, and the core side leaves 11 for 00 only after the request level has fallen, when the register side no longer waits on it; every other step raises a bit, so both bits are seen low only once both have fallen, and no step is sampled as 00 or as done when it is not"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata"]
reason = "the request fields are loaded with the rising request level and held until the core side is idle again; the core side takes them in the cycle in which it first sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
reason = "read data is loaded in the cycle in which done rises (with the response, or with 0 where a core reset ends an access that the core side has taken) and held until the next request; the register side takes it when it first sees the synchronized done level"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["bist_enable", "bist_start"]
reason = "BIST enable and start bits into core_clk (u_mbist.u_control_sync); a run starts on the synchronized start while the synchronized enable is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_done_sync.d"]
reason = "BIST done, status bit 0, into tck (u_tap.u_done_sync)"

[[crossing]]
scheme = "qualified"
from = ["bist_program"]
reason = "the TAP ignores program writes while the BIST enable is set, and the engine reads the march elements only while its synchronized enable is set, after a synchronized start"

[[crossing]]
scheme = "static"
from = ["bist_background"]
to = ["mbist_command"]
modes = ["mbist"]
reason = "the TAP ignores background writes while the BIST enable is set, so the background is static for the whole BIST session"

[[crossing]]
scheme = "other"
from = ["bist_background"]
to = ["mbist_command"]
modes = ["func"]
reason = "the command register samples the background in every cycle, but the collars use it only for BIST writes and compares, which wait for mbist_enable; the background can change only while the BIST enable is clear"

[[crossing]]
scheme = "other"
from = ["bist_status"]
to = ["u_tap.data_shift"]
reason = "failing memory, address and element are captured without a synchronizer; the engine writes them in the same cycle as done and holds them until the next start, so they are stable whenever the synchronized done bit captured with them reads 1"

# Feed points: generated by flow/power_sources.py from the routed top; do not edit by hand
[power]
sources.VDD = [["M9", 38.4, 37.345], ["M9", 38.4, 41.345], ["M9", 38.4, 45.345], ["M9", 38.4, 49.345], ["M9", 38.4, 53.345], ["M9", 38.4, 137.345], ["M9", 38.4, 141.345], ["M9", 38.4, 145.345], ["M9", 38.4, 149.345], ["M9", 38.4, 153.345], ["M9", 38.4, 237.345], ["M9", 38.4, 241.345], ["M9", 38.4, 245.345], ["M9", 38.4, 249.345], ["M9", 38.4, 253.345], ["M9", 38.4, 337.345], ["M9", 38.4, 341.345], ["M9", 38.4, 345.345], ["M9", 38.4, 349.345], ["M9", 38.4, 353.345], ["M9", 44.0, 37.345], ["M9", 44.0, 41.345], ["M9", 44.0, 45.345], ["M9", 44.0, 49.345], ["M9", 44.0, 53.345], ["M9", 44.0, 137.345], ["M9", 44.0, 141.345], ["M9", 44.0, 145.345], ["M9", 44.0, 149.345], ["M9", 44.0, 153.345], ["M9", 44.0, 237.345], ["M9", 44.0, 241.345], ["M9", 44.0, 245.345], ["M9", 44.0, 249.345], ["M9", 44.0, 253.345], ["M9", 44.0, 337.345], ["M9", 44.0, 341.345], ["M9", 44.0, 345.345], ["M9", 44.0, 349.345], ["M9", 44.0, 353.345], ["M9", 49.6, 37.345], ["M9", 49.6, 41.345], ["M9", 49.6, 45.345], ["M9", 49.6, 49.345], ["M9", 49.6, 53.345], ["M9", 49.6, 137.345], ["M9", 49.6, 141.345], ["M9", 49.6, 145.345], ["M9", 49.6, 149.345], ["M9", 49.6, 153.345], ["M9", 49.6, 237.345], ["M9", 49.6, 241.345], ["M9", 49.6, 245.345], ["M9", 49.6, 249.345], ["M9", 49.6, 253.345], ["M9", 49.6, 337.345], ["M9", 49.6, 341.345], ["M9", 49.6, 345.345], ["M9", 49.6, 349.345], ["M9", 49.6, 353.345], ["M9", 88.8, 87.345], ["M9", 88.8, 91.345], ["M9", 88.8, 95.345], ["M9", 88.8, 99.345], ["M9", 88.8, 103.345], ["M9", 88.8, 187.345], ["M9", 88.8, 191.345], ["M9", 88.8, 195.345], ["M9", 88.8, 199.345], ["M9", 88.8, 203.345], ["M9", 88.8, 287.345], ["M9", 88.8, 291.345], ["M9", 88.8, 295.345], ["M9", 88.8, 299.345], ["M9", 88.8, 303.345], ["M9", 94.4, 87.345], ["M9", 94.4, 91.345], ["M9", 94.4, 95.345], ["M9", 94.4, 99.345], ["M9", 94.4, 103.345], ["M9", 94.4, 187.345], ["M9", 94.4, 191.345], ["M9", 94.4, 195.345], ["M9", 94.4, 199.345], ["M9", 94.4, 203.345], ["M9", 94.4, 287.345], ["M9", 94.4, 291.345], ["M9", 94.4, 295.345], ["M9", 94.4, 299.345], ["M9", 94.4, 303.345], ["M9", 100.0, 87.345], ["M9", 100.0, 91.345], ["M9", 100.0, 95.345], ["M9", 100.0, 99.345], ["M9", 100.0, 103.345], ["M9", 100.0, 187.345], ["M9", 100.0, 191.345], ["M9", 100.0, 195.345], ["M9", 100.0, 199.345], ["M9", 100.0, 203.345], ["M9", 100.0, 287.345], ["M9", 100.0, 291.345], ["M9", 100.0, 295.345], ["M9", 100.0, 299.345], ["M9", 100.0, 303.345], ["M9", 139.2, 37.345], ["M9", 139.2, 41.345], ["M9", 139.2, 45.345], ["M9", 139.2, 49.345], ["M9", 139.2, 53.345], ["M9", 139.2, 137.345], ["M9", 139.2, 141.345], ["M9", 139.2, 145.345], ["M9", 139.2, 149.345], ["M9", 139.2, 153.345], ["M9", 139.2, 237.345], ["M9", 139.2, 241.345], ["M9", 139.2, 245.345], ["M9", 139.2, 249.345], ["M9", 139.2, 253.345], ["M9", 139.2, 337.345], ["M9", 139.2, 341.345], ["M9", 139.2, 345.345], ["M9", 139.2, 349.345], ["M9", 139.2, 353.345], ["M9", 144.8, 37.345], ["M9", 144.8, 41.345], ["M9", 144.8, 45.345], ["M9", 144.8, 49.345], ["M9", 144.8, 53.345], ["M9", 144.8, 137.345], ["M9", 144.8, 141.345], ["M9", 144.8, 145.345], ["M9", 144.8, 149.345], ["M9", 144.8, 153.345], ["M9", 144.8, 237.345], ["M9", 144.8, 241.345], ["M9", 144.8, 245.345], ["M9", 144.8, 249.345], ["M9", 144.8, 253.345], ["M9", 144.8, 337.345], ["M9", 144.8, 341.345], ["M9", 144.8, 345.345], ["M9", 144.8, 349.345], ["M9", 144.8, 353.345], ["M9", 150.4, 37.345], ["M9", 150.4, 41.345], ["M9", 150.4, 45.345], ["M9", 150.4, 49.345], ["M9", 150.4, 53.345], ["M9", 150.4, 137.345], ["M9", 150.4, 141.345], ["M9", 150.4, 145.345], ["M9", 150.4, 149.345], ["M9", 150.4, 153.345], ["M9", 150.4, 237.345], ["M9", 150.4, 241.345], ["M9", 150.4, 245.345], ["M9", 150.4, 249.345], ["M9", 150.4, 253.345], ["M9", 150.4, 337.345], ["M9", 150.4, 341.345], ["M9", 150.4, 345.345], ["M9", 150.4, 349.345], ["M9", 150.4, 353.345], ["M9", 189.6, 87.345], ["M9", 189.6, 91.345], ["M9", 189.6, 95.345], ["M9", 189.6, 99.345], ["M9", 189.6, 103.345], ["M9", 189.6, 187.345], ["M9", 189.6, 191.345], ["M9", 189.6, 195.345], ["M9", 189.6, 199.345], ["M9", 189.6, 203.345], ["M9", 189.6, 287.345], ["M9", 189.6, 291.345], ["M9", 189.6, 295.345], ["M9", 189.6, 299.345], ["M9", 189.6, 303.345], ["M9", 195.2, 87.345], ["M9", 195.2, 91.345], ["M9", 195.2, 95.345], ["M9", 195.2, 99.345], ["M9", 195.2, 103.345], ["M9", 195.2, 187.345], ["M9", 195.2, 191.345], ["M9", 195.2, 195.345], ["M9", 195.2, 199.345], ["M9", 195.2, 203.345], ["M9", 195.2, 287.345], ["M9", 195.2, 291.345], ["M9", 195.2, 295.345], ["M9", 195.2, 299.345], ["M9", 195.2, 303.345], ["M9", 200.8, 87.345], ["M9", 200.8, 91.345], ["M9", 200.8, 95.345], ["M9", 200.8, 99.345], ["M9", 200.8, 103.345], ["M9", 200.8, 187.345], ["M9", 200.8, 191.345], ["M9", 200.8, 195.345], ["M9", 200.8, 199.345], ["M9", 200.8, 203.345], ["M9", 200.8, 287.345], ["M9", 200.8, 291.345], ["M9", 200.8, 295.345], ["M9", 200.8, 299.345], ["M9", 200.8, 303.345], ["M9", 240.0, 37.345], ["M9", 240.0, 41.345], ["M9", 240.0, 45.345], ["M9", 240.0, 49.345], ["M9", 240.0, 53.345], ["M9", 240.0, 137.345], ["M9", 240.0, 141.345], ["M9", 240.0, 145.345], ["M9", 240.0, 149.345], ["M9", 240.0, 153.345], ["M9", 240.0, 237.345], ["M9", 240.0, 241.345], ["M9", 240.0, 245.345], ["M9", 240.0, 249.345], ["M9", 240.0, 253.345], ["M9", 240.0, 337.345], ["M9", 240.0, 341.345], ["M9", 240.0, 345.345], ["M9", 240.0, 349.345], ["M9", 240.0, 353.345], ["M9", 245.6, 37.345], ["M9", 245.6, 41.345], ["M9", 245.6, 45.345], ["M9", 245.6, 49.345], ["M9", 245.6, 53.345], ["M9", 245.6, 137.345], ["M9", 245.6, 141.345], ["M9", 245.6, 145.345], ["M9", 245.6, 149.345], ["M9", 245.6, 153.345], ["M9", 245.6, 237.345], ["M9", 245.6, 241.345], ["M9", 245.6, 245.345], ["M9", 245.6, 249.345], ["M9", 245.6, 253.345], ["M9", 245.6, 337.345], ["M9", 245.6, 341.345], ["M9", 245.6, 345.345], ["M9", 245.6, 349.345], ["M9", 245.6, 353.345], ["M9", 251.2, 37.345], ["M9", 251.2, 41.345], ["M9", 251.2, 45.345], ["M9", 251.2, 49.345], ["M9", 251.2, 53.345], ["M9", 251.2, 137.345], ["M9", 251.2, 141.345], ["M9", 251.2, 145.345], ["M9", 251.2, 149.345], ["M9", 251.2, 153.345], ["M9", 251.2, 237.345], ["M9", 251.2, 241.345], ["M9", 251.2, 245.345], ["M9", 251.2, 249.345], ["M9", 251.2, 253.345], ["M9", 251.2, 337.345], ["M9", 251.2, 341.345], ["M9", 251.2, 345.345], ["M9", 251.2, 349.345], ["M9", 251.2, 353.345], ["M9", 290.4, 87.345], ["M9", 290.4, 91.345], ["M9", 290.4, 95.345], ["M9", 290.4, 99.345], ["M9", 290.4, 103.345], ["M9", 290.4, 187.345], ["M9", 290.4, 191.345], ["M9", 290.4, 195.345], ["M9", 290.4, 199.345], ["M9", 290.4, 203.345], ["M9", 290.4, 287.345], ["M9", 290.4, 291.345], ["M9", 290.4, 295.345], ["M9", 290.4, 299.345], ["M9", 290.4, 303.345], ["M9", 296.0, 87.345], ["M9", 296.0, 91.345], ["M9", 296.0, 95.345], ["M9", 296.0, 99.345], ["M9", 296.0, 103.345], ["M9", 296.0, 187.345], ["M9", 296.0, 191.345], ["M9", 296.0, 195.345], ["M9", 296.0, 199.345], ["M9", 296.0, 203.345], ["M9", 296.0, 287.345], ["M9", 296.0, 291.345], ["M9", 296.0, 295.345], ["M9", 296.0, 299.345], ["M9", 296.0, 303.345], ["M9", 301.6, 87.345], ["M9", 301.6, 91.345], ["M9", 301.6, 95.345], ["M9", 301.6, 99.345], ["M9", 301.6, 103.345], ["M9", 301.6, 187.345], ["M9", 301.6, 191.345], ["M9", 301.6, 195.345], ["M9", 301.6, 199.345], ["M9", 301.6, 203.345], ["M9", 301.6, 287.345], ["M9", 301.6, 291.345], ["M9", 301.6, 295.345], ["M9", 301.6, 299.345], ["M9", 301.6, 303.345]]
sources.VSS = [["M9", 41.2, 87.345], ["M9", 41.2, 91.345], ["M9", 41.2, 95.345], ["M9", 41.2, 99.345], ["M9", 41.2, 103.345], ["M9", 41.2, 187.345], ["M9", 41.2, 191.345], ["M9", 41.2, 195.345], ["M9", 41.2, 199.345], ["M9", 41.2, 203.345], ["M9", 41.2, 287.345], ["M9", 41.2, 291.345], ["M9", 41.2, 295.345], ["M9", 41.2, 299.345], ["M9", 41.2, 303.345], ["M9", 46.8, 87.345], ["M9", 46.8, 91.345], ["M9", 46.8, 95.345], ["M9", 46.8, 99.345], ["M9", 46.8, 103.345], ["M9", 46.8, 187.345], ["M9", 46.8, 191.345], ["M9", 46.8, 195.345], ["M9", 46.8, 199.345], ["M9", 46.8, 203.345], ["M9", 46.8, 287.345], ["M9", 46.8, 291.345], ["M9", 46.8, 295.345], ["M9", 46.8, 299.345], ["M9", 46.8, 303.345], ["M9", 52.4, 87.345], ["M9", 52.4, 91.345], ["M9", 52.4, 95.345], ["M9", 52.4, 99.345], ["M9", 52.4, 103.345], ["M9", 52.4, 187.345], ["M9", 52.4, 191.345], ["M9", 52.4, 195.345], ["M9", 52.4, 199.345], ["M9", 52.4, 203.345], ["M9", 52.4, 287.345], ["M9", 52.4, 291.345], ["M9", 52.4, 295.345], ["M9", 52.4, 299.345], ["M9", 52.4, 303.345], ["M9", 91.6, 37.345], ["M9", 91.6, 41.345], ["M9", 91.6, 45.345], ["M9", 91.6, 49.345], ["M9", 91.6, 53.345], ["M9", 91.6, 137.345], ["M9", 91.6, 141.345], ["M9", 91.6, 145.345], ["M9", 91.6, 149.345], ["M9", 91.6, 153.345], ["M9", 91.6, 237.345], ["M9", 91.6, 241.345], ["M9", 91.6, 245.345], ["M9", 91.6, 249.345], ["M9", 91.6, 253.345], ["M9", 91.6, 337.345], ["M9", 91.6, 341.345], ["M9", 91.6, 345.345], ["M9", 91.6, 349.345], ["M9", 91.6, 353.345], ["M9", 97.2, 37.345], ["M9", 97.2, 41.345], ["M9", 97.2, 45.345], ["M9", 97.2, 49.345], ["M9", 97.2, 53.345], ["M9", 97.2, 137.345], ["M9", 97.2, 141.345], ["M9", 97.2, 145.345], ["M9", 97.2, 149.345], ["M9", 97.2, 153.345], ["M9", 97.2, 237.345], ["M9", 97.2, 241.345], ["M9", 97.2, 245.345], ["M9", 97.2, 249.345], ["M9", 97.2, 253.345], ["M9", 97.2, 337.345], ["M9", 97.2, 341.345], ["M9", 97.2, 345.345], ["M9", 97.2, 349.345], ["M9", 97.2, 353.345], ["M9", 102.8, 37.345], ["M9", 102.8, 41.345], ["M9", 102.8, 45.345], ["M9", 102.8, 49.345], ["M9", 102.8, 53.345], ["M9", 102.8, 137.345], ["M9", 102.8, 141.345], ["M9", 102.8, 145.345], ["M9", 102.8, 149.345], ["M9", 102.8, 153.345], ["M9", 102.8, 237.345], ["M9", 102.8, 241.345], ["M9", 102.8, 245.345], ["M9", 102.8, 249.345], ["M9", 102.8, 253.345], ["M9", 102.8, 337.345], ["M9", 102.8, 341.345], ["M9", 102.8, 345.345], ["M9", 102.8, 349.345], ["M9", 102.8, 353.345], ["M9", 142.0, 87.345], ["M9", 142.0, 91.345], ["M9", 142.0, 95.345], ["M9", 142.0, 99.345], ["M9", 142.0, 103.345], ["M9", 142.0, 187.345], ["M9", 142.0, 191.345], ["M9", 142.0, 195.345], ["M9", 142.0, 199.345], ["M9", 142.0, 203.345], ["M9", 142.0, 287.345], ["M9", 142.0, 291.345], ["M9", 142.0, 295.345], ["M9", 142.0, 299.345], ["M9", 142.0, 303.345], ["M9", 147.6, 87.345], ["M9", 147.6, 91.345], ["M9", 147.6, 95.345], ["M9", 147.6, 99.345], ["M9", 147.6, 103.345], ["M9", 147.6, 187.345], ["M9", 147.6, 191.345], ["M9", 147.6, 195.345], ["M9", 147.6, 199.345], ["M9", 147.6, 203.345], ["M9", 147.6, 287.345], ["M9", 147.6, 291.345], ["M9", 147.6, 295.345], ["M9", 147.6, 299.345], ["M9", 147.6, 303.345], ["M9", 153.2, 87.345], ["M9", 153.2, 91.345], ["M9", 153.2, 95.345], ["M9", 153.2, 99.345], ["M9", 153.2, 103.345], ["M9", 153.2, 187.345], ["M9", 153.2, 191.345], ["M9", 153.2, 195.345], ["M9", 153.2, 199.345], ["M9", 153.2, 203.345], ["M9", 153.2, 287.345], ["M9", 153.2, 291.345], ["M9", 153.2, 295.345], ["M9", 153.2, 299.345], ["M9", 153.2, 303.345], ["M9", 192.4, 37.345], ["M9", 192.4, 41.345], ["M9", 192.4, 45.345], ["M9", 192.4, 49.345], ["M9", 192.4, 53.345], ["M9", 192.4, 137.345], ["M9", 192.4, 141.345], ["M9", 192.4, 145.345], ["M9", 192.4, 149.345], ["M9", 192.4, 153.345], ["M9", 192.4, 237.345], ["M9", 192.4, 241.345], ["M9", 192.4, 245.345], ["M9", 192.4, 249.345], ["M9", 192.4, 253.345], ["M9", 192.4, 337.345], ["M9", 192.4, 341.345], ["M9", 192.4, 345.345], ["M9", 192.4, 349.345], ["M9", 192.4, 353.345], ["M9", 198.0, 37.345], ["M9", 198.0, 41.345], ["M9", 198.0, 45.345], ["M9", 198.0, 49.345], ["M9", 198.0, 53.345], ["M9", 198.0, 137.345], ["M9", 198.0, 141.345], ["M9", 198.0, 145.345], ["M9", 198.0, 149.345], ["M9", 198.0, 153.345], ["M9", 198.0, 237.345], ["M9", 198.0, 241.345], ["M9", 198.0, 245.345], ["M9", 198.0, 249.345], ["M9", 198.0, 253.345], ["M9", 198.0, 337.345], ["M9", 198.0, 341.345], ["M9", 198.0, 345.345], ["M9", 198.0, 349.345], ["M9", 198.0, 353.345], ["M9", 203.6, 37.345], ["M9", 203.6, 41.345], ["M9", 203.6, 45.345], ["M9", 203.6, 49.345], ["M9", 203.6, 53.345], ["M9", 203.6, 137.345], ["M9", 203.6, 141.345], ["M9", 203.6, 145.345], ["M9", 203.6, 149.345], ["M9", 203.6, 153.345], ["M9", 203.6, 237.345], ["M9", 203.6, 241.345], ["M9", 203.6, 245.345], ["M9", 203.6, 249.345], ["M9", 203.6, 253.345], ["M9", 203.6, 337.345], ["M9", 203.6, 341.345], ["M9", 203.6, 345.345], ["M9", 203.6, 349.345], ["M9", 203.6, 353.345], ["M9", 242.8, 87.345], ["M9", 242.8, 91.345], ["M9", 242.8, 95.345], ["M9", 242.8, 99.345], ["M9", 242.8, 103.345], ["M9", 242.8, 187.345], ["M9", 242.8, 191.345], ["M9", 242.8, 195.345], ["M9", 242.8, 199.345], ["M9", 242.8, 203.345], ["M9", 242.8, 287.345], ["M9", 242.8, 291.345], ["M9", 242.8, 295.345], ["M9", 242.8, 299.345], ["M9", 242.8, 303.345], ["M9", 248.4, 87.345], ["M9", 248.4, 91.345], ["M9", 248.4, 95.345], ["M9", 248.4, 99.345], ["M9", 248.4, 103.345], ["M9", 248.4, 187.345], ["M9", 248.4, 191.345], ["M9", 248.4, 195.345], ["M9", 248.4, 199.345], ["M9", 248.4, 203.345], ["M9", 248.4, 287.345], ["M9", 248.4, 291.345], ["M9", 248.4, 295.345], ["M9", 248.4, 299.345], ["M9", 248.4, 303.345], ["M9", 254.0, 87.345], ["M9", 254.0, 91.345], ["M9", 254.0, 95.345], ["M9", 254.0, 99.345], ["M9", 254.0, 103.345], ["M9", 254.0, 187.345], ["M9", 254.0, 191.345], ["M9", 254.0, 195.345], ["M9", 254.0, 199.345], ["M9", 254.0, 203.345], ["M9", 254.0, 287.345], ["M9", 254.0, 291.345], ["M9", 254.0, 295.345], ["M9", 254.0, 299.345], ["M9", 254.0, 303.345], ["M9", 293.2, 37.345], ["M9", 293.2, 41.345], ["M9", 293.2, 45.345], ["M9", 293.2, 49.345], ["M9", 293.2, 53.345], ["M9", 293.2, 137.345], ["M9", 293.2, 141.345], ["M9", 293.2, 145.345], ["M9", 293.2, 149.345], ["M9", 293.2, 153.345], ["M9", 293.2, 237.345], ["M9", 293.2, 241.345], ["M9", 293.2, 245.345], ["M9", 293.2, 249.345], ["M9", 293.2, 253.345], ["M9", 293.2, 337.345], ["M9", 293.2, 341.345], ["M9", 293.2, 345.345], ["M9", 293.2, 349.345], ["M9", 293.2, 353.345], ["M9", 298.8, 37.345], ["M9", 298.8, 41.345], ["M9", 298.8, 45.345], ["M9", 298.8, 49.345], ["M9", 298.8, 53.345], ["M9", 298.8, 137.345], ["M9", 298.8, 141.345], ["M9", 298.8, 145.345], ["M9", 298.8, 149.345], ["M9", 298.8, 153.345], ["M9", 298.8, 237.345], ["M9", 298.8, 241.345], ["M9", 298.8, 245.345], ["M9", 298.8, 249.345], ["M9", 298.8, 253.345], ["M9", 298.8, 337.345], ["M9", 298.8, 341.345], ["M9", 298.8, 345.345], ["M9", 298.8, 349.345], ["M9", 298.8, 353.345]]
# End of generated feed points
