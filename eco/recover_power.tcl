# Leakage and threshold-voltage mix of a layout at TT

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212
source [file dirname [info script]]/recover_liberty.tcl
read_recover_liberty TT
read_db $::env(RECOVER_ODB)
read_spef $::env(RECOVER_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Sum leakage by threshold voltage over the standard cells
set leakage {R 0.0 L 0.0 SL 0.0}
set counts {R 0 L 0 SL 0}
set area {R 0.0 L 0.0 SL 0.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    puts "FAIL recover_power: no timing instance for [$inst getName]"
    exit 1
  }
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching cell_leakage
  dict set leakage $vt [expr {[dict get $leakage $vt] + $cell_leakage}]
  dict incr counts $vt
  dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set output [open $::env(RECOVER_REPORT) w]
foreach vt {R L SL} {
  puts $output [format "%s\t%d\t%.3f\t%.6e" $vt [dict get $counts $vt] [dict get $area $vt] [dict get $leakage $vt]]
}
close $output
puts "leakage by threshold voltage (cells, area um2, W): R [dict get $counts R] L [dict get $counts L] SL [dict get $counts SL]"
report_power -digits 6
