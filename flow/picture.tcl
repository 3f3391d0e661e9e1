source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DEF)

# The grid would hide the cells at this scale, and coarser than about 3.5 um a pixel no cell is drawn.
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
