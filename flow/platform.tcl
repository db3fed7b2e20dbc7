# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CORNERS
# One corner a session by default: slow (SS) for placement and setup, fast
# (FF) and typical (TT) for a partition's views. From the clock tree on, a
# session loads slow and fast together (CORNERS), so that hold is repaired at
# the fast corner while setup is kept at the slow one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

# Every threshold voltage that synthesis may pick
proc stdcell_libs_of {corner} {
  set code [dict get {slow SS fast FF typical TT} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_[string map [list % $vt @ $code] $group]
    }
  }
  return $libs
}
set stdcell_libs [stdcell_libs_of $corner]

# MEMORY MACROS
# Typical views only, read at every corner
set memory_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach master $memory_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

set tap_master TAPCELL_ASAP7_75t_R
# Fill of every flavour, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
  foreach fill {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
