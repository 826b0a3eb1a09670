# Neepawa-SCU top level: sign-off configuration

include = "signoff/scu.limits.toml"
design = "designs/scu.json"

# The top is read flat with its eight tiles (about 60,000 cells of its own
# and 8 x 27,000 in the tiles), so every tool gets three times its time.
patience = 3

[vars]
tile_views = "build/scu_tile/views"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement, and scan_en is held low in functional mode"

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/scu/synth.v"
odb   = "build/scu/final.odb"
gds   = "build/scu/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/top/scu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/scu_shift.sdc"]

[[macro]]
name = "scu_tile"
lef  = "$tile_views/scu_tile.lef"
gds  = "build/scu_tile/final.gds"
lib  = { slow = "$tile_views/scu_tile_ss.lib", typical = "$tile_views/scu_tile_tt.lib", fast = "$tile_views/scu_tile_ff.lib" }

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes SEQ like NONSEQ, since every register transfer is a single word"

[[coverage.exclude]]
module = "scu"
text   = ["if (6'(due) > due_next)"]
reason = "The feeders start one cycle apart from column 0 eastwards, so a later column of a row never takes its last read beat of a pass before an earlier column, and the chain-end schedule check never keeps the earlier due cycle."

[[coverage.exclude]]
module = "scu_sequencer"
text   = ["if (loop_count != 8'hFF)"]
reason = "The challenge loop takes a fixed 38 cycles from the join to tile r1c3, so its counter never saturates at 255."

# ----------------------------------------------------------------------------
# Crossings between fabric_clk and core_clk (scu_cdc)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.start_toggle_reg", "u_sequencer.core_busy_reg", "core_alive_reg"]
reason = "the start toggle enters core_clk through u_cdc.u_start; the busy level and the core's alive level enter fabric_clk through u_cdc.u_busy and u_cdc.u_alive, two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_cdc.u_fabric_rst_core.stage1_reg", "u_cdc.u_fabric_rst_fabric.stage1_reg"]
reason = "the raw fabric reset reaches its two reset synchronizers, one in each domain, and otherwise only the gates of hreadyout, hresp and irq"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_cdc.u_core_rst_core.stage1_reg", "u_cdc.u_core_rst_fabric.stage1_reg"]
reason = "the raw core reset reaches its two reset synchronizers, one in each domain, the gates of din_ready and dout_valid, and the slave registers of the next entry"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_ahb.data_refuse_reg", "u_ahb.hrdata[1]_reg"]
reason = "the raw core reset is sampled at once so that a START after its fall is refused: data_refuse alone decides the refusal and turns the data phase into the wait state of a checked write, and hrdata[1] is STATUS.CORE_RESET of a read, so a fall near the edge gives a whole OKAY or a whole refusal, and either value of a read; both have a fabric_clk cycle to settle before they are used"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.seed[*][*]_reg", "u_ahb.num_vars[*]_reg"]
to     = ["u_sequencer.seeds[*]_reg", "u_sequencer.num_vars[*]_reg", "u_sequencer.split[*]_reg"]
reason = "held configuration: the slave answers a write to the seeds or to num_vars with an error while the core is busy, and the sequencer loads them only on core_start, which follows from the start toggle's synchronizer u_cdc.u_start"
