# Gafftopsail-TF top level
include = "signoff/gafftopsail.limits.toml"
design = "design.json"

# The tester drives the five test clocks with fixed phases in one 40 ns period (top at
# 0 ns, partition k at 8(k+1) ns), and the constraints time them together.
related_clocks = [["clk_scan_top", "clk_scan_p0", "clk_scan_p1", "clk_scan_p2", "clk_scan_p3"]]

# The partition's routed views; early runs before routing take its placed view instead
[vars]
partition_views = "build/fit_partition/views"

[files]
synth = "build/gafftopsail/synth.v"
def = "build/gafftopsail/final.def"
gds = "build/gafftopsail/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "fit_partition"
lef = "$partition_views/fit_partition.lef"
gds = "build/fit_partition/final.gds"
lib = { slow = "$partition_views/fit_partition_slow.lib", typical = "$partition_views/fit_partition_typ.lib", fast = "$partition_views/fit_partition_fast.lib" }

# The extra rules run on one core and take over an hour on a die of this size
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/gafftopsail.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gafftopsail.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gafftopsail.sdc"]

# In func the scan outputs carry no function: the partitions' and the top's gates hold
# them low while scan_en is. They get the whole period, against the fit clock.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_fit_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, each reaching only the first stages of its own domain's two-flop reset synchronizers: rst_fit_n those of the fit domain's reset, whose second stage takes the assertion on the next clk_fit edge, and of the reset that gates cand_ready and trk_valid; rst_apb_n that of the APB domain's reset, which reaches the fit domain only through the request's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_fit_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset ports drive the registers directly around their synchronizers, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_config_regs.acknowledge", "u_config_regs.active"]
modes = ["func"]
reason = "the four-phase handshake's request and acknowledge, and the fit side's active flag (low from its reset until it settles), each pass a two-flop synchronizer into the other domain; the synchronizers in the APB domain are cleared by the APB reset alone, so the fit reset clears no APB register"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_code", "u_apb_slave.const_word", "u_apb_slave.const_address", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
to = ["u_config_regs.*"]
modes = ["func"]
reason = "the request's word, address and code are held still from before the request rises until the acknowledge is seen, and the fit side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.response"]
to = ["u_apb_slave.*"]
modes = ["func"]
reason = "the read word is held still from before the acknowledge rises until the request falls, and the APB side takes it on its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan inputs carry no function: with scan_en low every scan multiplexer selects its functional input"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, and the interface specification ignores address bits 1 and 0"

