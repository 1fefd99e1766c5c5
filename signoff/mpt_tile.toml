# ---------------------------------------------------------------------------
# mpt_tile.toml  Sign-off configuration of the hardened tile
# ---------------------------------------------------------------------------

include = "signoff/mpt_tile.limits.toml"
design  = "designs/mpt_tile.json"

# The flow's build folder and the stage judged; an earlier stage is given
# with -D stage=3_place while the layout is not routed
[vars]
flow  = "build/flow"
stage = "6_final"

[files]
synth = "$flow/tile/1_synth.v"
odb   = "$flow/tile/$stage.odb"
gds   = "$flow/tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mpt_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpt_tile.shift.sdc"]

# Port budgets of the tile, which the top's column registers meet
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# Macros of the surrounding top, for the bench
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan
# Reserved input
[[allow]]
what   = "unread_input"
names  = ["op_kind[1]"]
reason = "bit 1 of the operation kind is reserved; the feeder drives it low and the tile decodes bit 0 only"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
