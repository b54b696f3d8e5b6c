# Walker tile sign-off configuration

include = "signoff/dmw_tile.limits.toml"
design = "designs/dmw_tile.json"

[files]
synth = "build/dmw_tile/results/asap7/dmw_tile/base/1_2_yosys.v"
odb = "build/dmw_tile/results/asap7/dmw_tile/base/6_final.odb"
gds = "build/dmw_tile/results/asap7/dmw_tile/base/6_final.gds"

# Spacing at short edges
# The flow's deck codes the 18 nm spacing of M1 to M3 so that a gap
# between a long edge and a short one, under 18 nm, is reported by none
# of its rules, and on a large die it runs only on some windows. The
# project's script measures every such gap over the whole layout.
[decks]
own = ["scripts/spacing.drc"]

[[mode]]
name = "func"
sdc = ["constraints/dmw_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmw_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Port budgets of the tile, from the spine's share of the cycle
# An input changes no earlier than a top register's clock to output, which
# is at least 25 ps at FF after the early derate.
[[timing.port]]
name = "*"
input_ns = [0.025, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "stall"
input_ns = [0.025, 0.410]
