# the flow's settings with signals allowed up to TopMetal2, a keep-out wider than the placed rows leave and a die
# of 1.52:1
source flow/settings.tcl
set signal_layers Metal2-TopMetal2
set macro_halo 25.0
set die_height 2000.0
