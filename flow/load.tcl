# Stage setup

set_thread_count $::env(FLOW_THREADS)

proc stage_file {name} {
  return $::env(FLOW_BUILD)/$name
}

# Constraints of the session's mode
# Every stage times the functional mode, and the test-mode session of the repair stage sets this
# to the capture constraints before it loads its database.
if {![info exists ::mode_sdc]} {
  set ::mode_sdc $::env(SDC_FUNC)
}

# Read a stage database, and with timing, both corners and the mode's constraints.
proc load_stage {name {timing 1}} {
  if {$timing} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    # The FF and SS views of a few RVT cells disagree on arcs that the flow never uses.
    suppress_message STA 1111
    define_corners ss ff
    foreach lib $::env(LIBS_SS) {
      read_liberty -corner ss $lib
    }
    foreach lib $::env(LIBS_FF) {
      read_liberty -corner ff $lib
    }
  }
  read_db [stage_file $name]
  if {$timing} {
    # The functional constraints hold scan_en at 0, as sign-off does. Its paths, and the other
    # test-mode paths, are repaired by the capture session of the repair stage.
    puts "Reading constraints $::mode_sdc"
    read_sdc $::mode_sdc
    puts "Constraints read"
    # Cap the fanout so that repair builds trees for the broadcast nets (scan_en, resets, stage
    # enables) rather than chains of buffers along them.
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    # Treat clock-gate enables that synthesis tied high as unknown. OpenSTA passes no rising edge
    # through such a gate, which would leave the always-running registers untimed in the flow.
    set ::tied_enables {}
    foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver ne "" && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set_logic_dc $pin
        lappend ::tied_enables $pin
      }
    }
    suppress_message STA 1521
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  }
}
