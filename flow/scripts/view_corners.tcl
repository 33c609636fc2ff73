# Hand-off corners

set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# The kit's reference extraction rules are nominal only. The slow and fast
# parasitics scale every capacitance by 1.12 and 0.88, the spread of the
# kit's min and max rule sets, which is also what the sign-off timing uses.
set view_corners [dict create \
  slow_1p08V_125C [dict create libs $slow_libs capacitance_scale 1.12] \
  typ_1p20V_25C [dict create libs $typ_libs capacitance_scale 1.0] \
  fast_1p32V_m40C [dict create libs $fast_libs capacitance_scale 0.88]]
