# ASAP7 kit settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set kit_lib_dir $platform_dir/lib/NLDM

# Unzipped run-time copies of the kit's Liberty files
set lib_copy_dir $::env(FLOW_BUILD_ROOT)/lib

# Name the files of one corner and threshold flavor
proc liberty_files {corner flavor} {
  global lib_copy_dir
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend files $lib_copy_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib
  }
  return $files
}

proc flavor_tag {flavor} {
  return [dict get {LVT L RVT R SLVT SL} $flavor]
}

proc cell_lef {flavor} {
  global platform_dir
  return $platform_dir/lef/asap7sc7p5t_28_[flavor_tag $flavor]_1x_220121a.lef
}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

proc macro_liberty {name} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}

# Register files behind the RTL wrappers
set register_files {fakeregfile_128x64 fakeregfile_64x64}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flip-flops and clock gates come only from the flow and the RTL wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Cells with fixed roles
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set port_driver_cell BUFx4_ASAP7_75t_R

# Scan flip-flop for each plain flip-flop
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
