# Neepawa-SCU top level: sign-off configuration

include = "signoff/scu.limits.toml"
design = "designs/scu.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement, and scan_en is held low in functional mode"

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/scu/synth.v"
odb   = "build/scu/place.odb"

[[mode]]
name = "func"
sdc  = ["flow/top/scu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/scu_shift.sdc"]

[[macro]]
name = "scu_tile"
lef  = "build/scu_tile/views/scu_tile.lef"
lib  = { slow = "build/scu_tile/views/scu_tile_ss.lib", typical = "build/scu_tile/views/scu_tile_tt.lib", fast = "build/scu_tile/views/scu_tile_ff.lib" }

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes SEQ like NONSEQ, since every register transfer is a single word"
