# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeregfile_128x64 fakeram7_256x34 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty of one corner (SS or FF), every Vt, macros last
proc kit_liberty {corner} {
  global lib_dir vt_tags macro_libs
  set files {}
  foreach vt $vt_tags {
    set vt_name ${vt}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  return [concat $files $macro_libs]
}

# Flops without a scan twin, plus the platform's congestion list
set dont_use_cells {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set make_tracks_script $platform_dir/openRoad/make_tracks.tcl
