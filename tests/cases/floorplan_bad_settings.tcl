# the flow's settings with signals allowed up to TopMetal2, a keep-out wider than the placed rows leave, a die
# of 1.52:1
source flow/settings.tcl
set signal_layers Metal2-TopMetal2
set macro_halo 25.0
set die_height 2000.0
# and a spare prefix that names the rebuild engine's scan flops
set spare_prefix u_rebuild
