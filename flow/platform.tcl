# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CORNER
# One corner a session: slow (SS) for placement and setup, fast (FF) and
# typical (TT) only for a partition's views.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS fast FF typical TT} $corner]

# Every threshold voltage that synthesis may pick
set stdcell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
    lappend stdcell_libs $lib_dir/asap7sc7p5t_[string map [list % $vt @ $corner_code] $group]
  }
}

# MEMORY MACROS
set memory_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach master $memory_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
