# Extraction of a recovery database

read_db $::env(RECOVER_ODB)

# Give the cuts the platform's via resistance, as sign-off's extraction does
# The technology LEF gives the cuts none, so the extractor would count no via resistance.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RECOVER_SPEF)

# List the buffers that the recovery may remove
# Hold buffers of the flow's repair, scan-link delay buffers of the stitch stage and of the
# release 1.1 ECO. The clock tree's branch delay cells stay.
if {[info exists ::env(RECOVER_CANDIDATES)]} {
  set output [open $::env(RECOVER_CANDIDATES) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold[0-9]+|scan_link[0-9]+|handshake_scan_link_[0-9]+)$} [$inst getName]]} {
      puts $output [$inst getName]
    }
  }
  close $output
}
