# ============================================================================
# eca_array.toml    Sign-off configuration of the array
# ============================================================================

include  = ["signoff/eca_array.limits.toml", "signoff/eca_array.power.toml"]
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The routed database is eco_vt, the ECO's last stage on the routed array,
# or an earlier one (-D layout=eco or final).
[vars]
layout = "eco_vt"

[files]
synth = "build/eca_array/synth/1_2_yosys.v"
odb   = "build/eca_array/$layout.odb"
gds   = "build/eca_array/$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eca_array.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eca_array.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the project's
# overwrite model stands in for it.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "eca_tile"
lef  = "build/eca_tile/eca_tile.lef"
gds  = "build/eca_tile/final.gds"
lib  = { slow = "build/eca_tile/eca_tile_ss.lib", typical = "build/eca_tile/eca_tile_tt.lib", fast = "build/eca_tile/eca_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the spine's scan flops are stitched after synthesis, between the last lockup latch of each chain and its scan_out port"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["score_data[34]", "score_data[35]", "score_data[39]", "score_data[44]",
          "score_data[45]", "score_data[46]", "score_data[47]"]
reason = "tag fields wider than their values: the output index is 0 to 3 in a 4-bit field, the slot 0 to 7 in a 4-bit field and the tile 0 to 11 in an 8-bit field, so these bits are always 0 at 12 tiles (interface datasheet, section 5)"

[[allow]]
what   = "latch"
names  = ["tiles*scan_lockup*"]
reason = "a lockup latch after each tile scan output holds the shifted bit until the falling edge, because the tile's last flop is clocked through its own tree about 250 ps after the tile pin"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eca_array.lef"
built     = "build/eca_array/eca_array.lef"

[[rebuilt]]
committed = "views/eca_array_*.lib"
built     = "build/eca_array/eca_array_*.lib"
