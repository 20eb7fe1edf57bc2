include = ["signoff/cfr125.limits.toml", "signoff/cfr125.feed.toml"]
design = "design.json"
patience = 4

# the flow's build folder; a frozen copy of a run can be judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# scan flops, the chains and the scan_en tree are added by the layout after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the reset is asserted asynchronously and released through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, released through cfr_reset_sync"

# in scan shift the tester drives the reset directly through the synchronizer's bypass
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the bypass in cfr_reset_sync passes the tester's reset straight to the flops in scan mode"

[[mode]]
name = "func"
sdc = ["constraints/cfr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# the kit's own technology LEF carries the TopMetal1 via rule that the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
