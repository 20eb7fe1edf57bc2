# Test of the hand-off views: a chip floorplan just larger than the block, with the block in R0 near the chip's
# south-west corner, so that clk faces the corner where the chip's clock generator stands.

# block place and keep-out
set block_instance u_cfr
set block_orientation R0
set block_halo 20.0
set chip_margin_west 60.0
set chip_margin_south 60.0
set chip_margin_east 120.0
set chip_margin_north 120.0

# signal routing and chip pins
set chip_signal_layers Metal2-Metal5
set chip_pin_layer_vertical Metal2
set chip_pin_layer_horizontal Metal3
set chip_tracks {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
}

# chip supply straps over the block, centre lines in the block's own coordinates, inside its core
set strap_layer TopMetal2
set strap_via_layers {TopMetal1 TopMetal2}
set strap_width 2.2
set strap_pitch 75.6
set strap_power_offset 18.9
set strap_ground_offset 56.7
set block_core_margin 15.0
