# Picture of a placed or routed layout

set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
foreach macro {64x64 256x64 256x32} {
    read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# Layers left out of the picture
# A placed layout is drawn with its cells, macros and the grid on the TopMetal
# layers only. A routed one shows its wires as well.
set options {}
foreach layer $::env(LAYOUT_HIDDEN) {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 3.5 {*}$options $::env(LAYOUT_PNG)
