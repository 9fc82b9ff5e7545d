set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's technology LEF, whose generated via rules sign-off also reads
set tech_lef $::env(FLOW_TECH_LEF)
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set site CoreSite
set row_height 3.78
set site_width 0.48

set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_srams {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

proc kit_lefs {} {
  global kit_root tech_lef cell_lef sram_cells
  set lefs [list $tech_lef $cell_lef]
  foreach sram $sram_cells {
    lappend lefs $kit_root/sg13g2_sram/lef/$sram.lef
  }
  return $lefs
}

proc kit_liberty {corner} {
  global kit_root sram_cells corner_cells corner_srams
  set files [list $kit_root/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib]
  foreach sram $sram_cells {
    lappend files $kit_root/sg13g2_sram/lib/${sram}_[dict get $corner_srams $corner].lib
  }
  return $files
}

# wire values fitted for the kit's estimates
proc set_kit_wire_rc {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
}

