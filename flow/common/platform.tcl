set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set platform_site asap7sc7p5t

# threshold flavours, the first one gives flops and clock gates
set platform_vt_tags {L R SL}
array set platform_vt_names {L LVT R RVT SL SLVT}

# liberty corners: setup at SS, hold at FF, macros at TT only
array set platform_corner_code {ss SS ff FF tt TT}

proc platform_cell_libs {corner} {
  global platform_lib_dir platform_vt_tags platform_vt_names platform_corner_code
  set code $platform_corner_code($corner)
  set files {}
  foreach tag $platform_vt_tags {
    set vt $platform_vt_names($tag)
    lappend files $platform_lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $platform_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $platform_lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $platform_lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend files $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

proc platform_seq_lib {corner} {
  global platform_lib_dir platform_vt_tags platform_vt_names platform_corner_code
  set vt $platform_vt_names([lindex $platform_vt_tags 0])
  return $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_$platform_corner_code($corner)_nldm_220123.lib
}

proc platform_cell_lefs {} {
  global platform_dir platform_vt_tags
  set files {}
  foreach tag $platform_vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# sram macros: one typical view serves every corner
set platform_macros {fakeram_256x64 fakeram7_128x64}

proc platform_macro_lefs {} {
  global platform_dir platform_macros
  lmap macro $platform_macros { set _ $platform_dir/lef/$macro.lef }
}

proc platform_macro_libs {} {
  global platform_lib_dir platform_macros
  lmap macro $platform_macros { set _ $platform_lib_dir/$macro.lib }
}

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, the x1p and xp sizes crowd the pins, ICG and SDF are placed by hand
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set platform_tie_high {TIEHIx1_ASAP7_75t_L H}
set platform_tie_low {TIELOx1_ASAP7_75t_L L}
set platform_buffer {BUFx2_ASAP7_75t_L A Y}
set platform_tap_cell TAPCELL_ASAP7_75t_L
set platform_clock_gate ICGx1_ASAP7_75t_R

# clock tree, hold repair and fill
set platform_clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set platform_clock_root BUFx24_ASAP7_75t_L
set platform_fillers {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
