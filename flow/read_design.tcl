foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# slow and fast corners from the clock tree on
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# kept out as in synthesis: RVT, the smallest drives, new scan and clock-gate cells, and SLVT
# registers, latches and tie cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}
