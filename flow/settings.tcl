# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_tags {L R SL}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc stdcell_libs {corner tags} {
  set files {}
  foreach tag $tags {
    set vt ${tag}VT
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# macros have one typical view, used at every corner
set macro_lefs {}
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram7_2048x39} {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# synthesis
set synth_corner SS
set synth_vt_tags {L R SL}
set synth_flop_tag L
set synth_period_ps 1000
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set pass_buffer {BUFx2_ASAP7_75t_R A Y}
set abc_script {
  {&get -n} &st &dch &nf
  &st &syn2 {&if -g -K 6} &synch2 &nf
  &st &syn2 {&if -g -K 6} &synch2 &nf
  &put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}
}

# only the DFFHQN family may hold state, because DFFHQx4 has no scan twin.
# latches, asynchronous flops and clock gates come from the rtl alone.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*
}
set synth_dont_use [concat $dont_use_cells {SDFH*}]

# physical
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set signal_layers {M1 M6}
set global_route_layers {M2 M6}
set threads 4
set scan_out_buffer BUFx2_ASAP7_75t_R

# scan flop for each plain flop, same size and threshold
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
