set platform $::env(PLATFORM_DIR)
set flavours {L R SL}
set macros {fakeregfile_64x64 fakeram_256x64}

proc read_physical_views {} {
  global platform flavours macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# one corner a session; the macros have a typical view only
proc read_timing_views {{corner slow}} {
  global platform flavours macros
  set kit [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# cells that crowd the pins, flops without a scan twin, and cells kept for the scan and clock-gate steps
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
