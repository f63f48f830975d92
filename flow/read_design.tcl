foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# the clock tree and later stages repair and time the slow and fast corners together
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

# as in synthesis: LVT main, SLVT where timing needs it, no RVT, no smallest drives, no new scan or gate cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}
