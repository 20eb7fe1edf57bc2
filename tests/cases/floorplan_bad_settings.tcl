# the flow's settings with signals allowed up to TopMetal2 and a keep-out wider than the placed rows leave
source flow/settings.tcl
set signal_layers Metal2-TopMetal2
set macro_halo 25.0
