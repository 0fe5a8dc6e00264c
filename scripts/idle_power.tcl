# Standard-cell power from simulated activity

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach name {fakeram7_2048x39 fakeram7_64x256} {
  read_liberty $lib_dir/$name.lib
}
read_db $::env(POWER_DATABASE)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report each activity window
foreach window {workload idle} {
  set vcd $::env(POWER_BUILD)/$window.vcd
  puts "idle_power: reading $vcd"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation
  report_power -digits 6 > $::env(POWER_BUILD)/power_$window.txt
  report_power -digits 6
}
