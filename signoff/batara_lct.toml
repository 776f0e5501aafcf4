include = "signoff/batara_lct.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/batara_lct/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/batara_lct/closing/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/batara_lct/closing/6_final.gds"

# The kit's extra rule deck is not run on this block. Its latch-up rules
# (LU.c, LU.c1) run flat on one thread: on the 2340.96 x 1462.86 um die they
# had not finished after 180 minutes on the GDS of runs 10 and 11, nor after
# 5 h 15 min on run 10's GDS with patience = 10. The main deck runs in full on
# every sign-off. A release of over 10,000 cells leaves the extra deck out too.
[decks]
extra_rules = false

# Hand-off views committed at a release, each equal to the one that make
# handoff has just built from the signed-off database
[[rebuilt]]
committed = "views/batara_lct.lef"
built = "build/handoff/batara_lct.lef"

[[rebuilt]]
committed = "views/batara_lct_slow.lib"
built = "build/handoff/batara_lct_slow.lib"

[[rebuilt]]
committed = "views/batara_lct_typ.lib"
built = "build/handoff/batara_lct_typ.lib"

[[rebuilt]]
committed = "views/batara_lct_fast.lib"
built = "build/handoff/batara_lct_fast.lib"

[[rebuilt]]
committed = "views/batara_lct_slow_early.lib"
built = "build/handoff/batara_lct_slow_early.lib"

[[rebuilt]]
committed = "views/batara_lct_typ_early.lib"
built = "build/handoff/batara_lct_typ_early.lib"

[[rebuilt]]
committed = "views/batara_lct_fast_early.lib"
built = "build/handoff/batara_lct_fast_early.lib"

[[rebuilt]]
committed = "views/batara_lct.pins.csv"
built = "build/handoff/batara_lct.pins.csv"

[[rebuilt]]
committed = "views/batara_lct.rules.rpt"
built = "build/handoff/batara_lct.rules.rpt"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and s_axi_aclk"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY or SLVERR, so the low bit of each response is 0"

[[allow]]
what = "constant_output"
names = ["tx_data[33]", "tx_data[34]", "tx_data[35]", "tx_data[69]", "tx_data[70]", "tx_data[71]"]
reason = "K flags of bytes 1 to 3: a transmitted word carries a K code only in byte 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and memory windows are 32-bit words, so the byte offset is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_axi.stage1", "u_core_reset_axi.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_reset.stage1", "u_axi_reset.stage2", "u_axi_reset_core.stage1", "u_axi_reset_core.stage2"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through a two-flop synchronizer in each clock domain"

# Directed tests of the loss time-out, of injection entries in a row and of
# core resets at the register port, built from the same bench files. They need
# no case files, and the bench already has its twelve runs.
[[extra_bench]]
top = "batara_lct_tb"
files = ["tb/batara_tb_pkg.sv", "tb/axil_master.sv", "tb/tx_monitor.sv", "tb/link_partner.sv",
         "tb/rx_monitor.sv", "tb/batara_lct_tb.sv"]
inc = ["tb"]
plusargs = ["+test=sweep_restart", "+test=timeout_zero", "+test=inject_row", "+test=core_reset_port",
            "+test=timeout_idle_words", "+test=stats_clear_stopped", "+test=core_reset_edges"]
