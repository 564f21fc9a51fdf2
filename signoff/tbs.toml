# ============================================================================
# tbs.toml  Sign-off configuration of the tbs block
# ============================================================================

include = "signoff/tbs.limits.toml"
design  = "design.json"

[vars]
variant = "base-eco"

[files]
synth = "build/flow/results/ihp-sg13g2/tbs/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/tbs/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/tbs/$variant/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tbs.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tbs.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional ones with the floorplan, and the chains are stitched after global placement; scan_en and test_mode are low in functional operation"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "cmd_rst_n"]
reason = "test_mode routes both resets past their synchronizers, and the tester holds them released while it shifts"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "cmd_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_cdc.write_gray*", "u_cmd_cdc.write_binary*", "u_cmd_cdc.read_gray*", "u_cmd_cdc.read_binary*", "u_cmd_cdc.read_running*"]
reason = "Gray-coded pointers of the command FIFO, whose top bit synthesis shares with the binary count, and the read side's running flag, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_cdc.entry_storage*"]
reason = "command FIFO words, read in the clk domain only behind the synchronized write pointer"

# ---------------------------------------------------------------- decks
# The kit's extra rules are left out, as a release of over 10,000 cells
# leaves them out. On route 4 two of them had not finished after 95 minutes.
[decks]
extra_rules = false
