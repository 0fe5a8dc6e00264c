# Liberty of the recovery sessions

# Read one corner's libraries
# Sign-off times the clock gates' arcs without their enable condition, so the sessions read a
# copy of each sequential library with that condition taken out.
proc read_recover_liberty {corner {scene ""}} {
  file mkdir $::env(RECOVER_LIB_DIR)
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {[string match *_SEQ_* $lib]} {
      set copy $::env(RECOVER_LIB_DIR)/[file tail $lib]
      if {![file exists $copy]} {
        set text [exec zcat -f $lib]
        regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set handle [open $copy.[pid] w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $copy.[pid] $copy
      }
      set lib $copy
    }
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}
