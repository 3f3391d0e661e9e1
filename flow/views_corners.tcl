# CORNERS
# Each view corner takes the kit's cell timing and the PDK's SRAM timing of that corner.
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs]
