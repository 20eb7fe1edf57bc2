source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 4.0 $::env(PICTURE_PNG)
