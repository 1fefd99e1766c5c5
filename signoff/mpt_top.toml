# ---------------------------------------------------------------------------
# mpt_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/mpt_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/top/1_synth.v"
odb   = "build/flow/top/6_final.odb"
gds   = "build/flow/top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mpt_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpt_top.shift.sdc"]

# Macros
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

# Hardened tile, from the views of its placed database
[[macro]]
name = "mpt_tile"
lef  = "build/flow/tile/mpt_tile.lef"
lib  = { slow = "build/flow/tile/mpt_tile_slow.lib", typical = "build/flow/tile/mpt_tile_typical.lib", fast = "build/flow/tile/mpt_tile_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
