# CORNERS
# Setup is repaired at the slow corner, hold at both. The SRAM has a typical
# view only, so both corners take it.
set corner_names {ss ff}
set corner_codes {ss SS ff FF}

proc corner_libraries {code} {
  set libs {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${code}_nldm_2[012]*.lib*]
    }
  }
  lappend libs $::platform_dir/lib/NLDM/$::macro_master.lib
  return $libs
}

proc read_corner_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  define_corners {*}$::corner_names
  foreach {corner code} $::corner_codes {
    foreach lib [corner_libraries $code] {
      read_liberty -corner $corner $lib
    }
  }
}
