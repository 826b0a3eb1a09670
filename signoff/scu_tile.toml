# Neepawa-SCU fold-lane tile: sign-off configuration

include = "signoff/scu_tile.limits.toml"
design = "designs/scu_tile.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement, and scan_en is held low in functional mode"

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/scu_tile/synth.v"
odb   = "build/scu_tile/final.odb"
gds   = "build/scu_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/tile/scu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tile/scu_tile_shift.sdc"]

# Hop budgets: each tile-to-tile leg is register to register in one cycle.
# sum_i keeps most of the cycle for the hop's modular adder.
[[timing.port]]
name      = ["feed_*", "pass_*", "cmd_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["sum_*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.75]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what   = "constant_output"
names  = ["feed_wr_data[31]", "feed_wr_data[63]"]
reason = "every field of a write word is below p, so the top bit of each 32-bit field is tied low"

[[allow]]
what   = "unread_input"
names  = ["feed_rd_data[31]", "feed_rd_data[63]", "feed_rd_data[95]", "feed_rd_data[127]"]
reason = "every field of a read word is below p, so the lane drops the top bit of each 32-bit field"
