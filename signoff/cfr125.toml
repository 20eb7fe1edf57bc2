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

# The kit's own technology LEF carries the TopMetal1 via rule that the grid uses.
# The cells' views for DRC and LVS are the kit's own too: its cell GDS is the same file as the flow
# platform's copy, its CDL netlist is the newer one (the platform's differs in device names and order).
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# The layout, its hold repair and the hand-off timing models are built on the kit's own standard-cell
# Liberty (revision 0.1.4); sign-off reads the same at every corner, in place of the flow platform's
# older copy (revision 0.1.3). The SRAMs' views come from their [[macro]] entries.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
