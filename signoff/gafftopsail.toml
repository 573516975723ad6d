# Gafftopsail-TF top level
include = "signoff/gafftopsail.limits.toml"
design = "design.json"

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
lef = "build/fit_partition/views/fit_partition.lef"
gds = "build/fit_partition/final.gds"
lib = { slow = "build/fit_partition/views/fit_partition_slow.lib", typical = "build/fit_partition/views/fit_partition_typ.lib", fast = "build/fit_partition/views/fit_partition_fast.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_fit_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_fit_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset ports drive the registers directly around their synchronizers, under the tester's control"
