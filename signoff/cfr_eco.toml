include = ["signoff/cfr.limits.toml", "signoff/cfr.feed.toml"]
design = "eco/design.json"
patience = 4

# release 1.0's routed layout, and the ECO's build folder
[vars]
start = "build/flow"
layout = "build/eco"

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

# the ECO against release 1.0's routed layout; fill cells give way to the new cells, and the check does not
# compare fill cells, so they need no exception
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the plan's figures: 32 AND gates, a trunk and six branch buffers, 72 nets routed again by the stage and up to
# 28 neighbours that the router reworks to clear its first pass
[[goal]]
figure = "cells_added"
min = 39
max = 39

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
