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

# cells that crowd the pins, flops without a scan twin, falling-edge scan flops and clock gates, which
# only the scan and clock-gate steps place; the rising-edge scan flops may be resized once placed, since
# a register that drives a wide fanout, such as the tap engine's sample errors into eight multipliers,
# took 117 ps from its clock as an SDFHx1 with 9 fF of load
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* ICG*}
