# Control top sign-off configuration

include = "signoff/dmw_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dmw_top/results/asap7/dmw_top/base/1_2_yosys.v"
odb = "build/dmw_top/results/asap7/dmw_top/base/6_final.odb"
gds = "build/dmw_top/results/asap7/dmw_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmw_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "dmw_tile"
lef = "build/dmw_tile/views/dmw_tile.lef"
gds = "build/dmw_tile/results/asap7/dmw_tile/base/6_final.gds"
lib = { slow = "build/dmw_tile/views/dmw_tile_slow.lib", typical = "build/dmw_tile/views/dmw_tile_typical.lib", fast = "build/dmw_tile/views/dmw_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan; ports 0 to 31 carry the tiles' own chains, and the top's thirteen chains on ports 32 to 44 are stitched after global placement"

# Ports the specification does not budget
# Clocks, resets and scan ports, and every port in shift mode, where the
# functional budgets do not apply, are held to the locked driver and load
# and to at least a tenth of the compute cycle outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
