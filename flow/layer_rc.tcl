# Layer parasitics of the platform, with capacitance 12% up at the slow corner and 12% down at the fast one

# The sign-off times the slow corner with 1.12 times the extracted
# capacitance and the fast corner with 0.88, and the platform's figures are
# nominal. Repairs on nominal wires left drive-1 gates on long nets 0.2 ns
# short after routing. The platform's commands are replayed once for each
# corner with the capacitance scaled, or once at the slow scale where only
# one corner is loaded, as in the slow-corner reports.
set stream [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set platform_rc [split [read $stream] "\n"]
close $stream
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set scales {slow 1.12 fast 0.88}
} else {
  set scales {"" 1.12}
}
# Vias take the kit's resistance from the database (kilohm here), where the
# platform's figures are a tenth of it.
set tech [[ord::get_db] getTech]
foreach {corner scale} $scales {
  foreach line $platform_rc {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      lappend words $word
      if {$word in {-layer -via -resistance -capacitance}} {
        incr index
        set value [lindex $arguments $index]
        if {$word eq "-via"} {
          set via [$tech findLayer $value]
        }
        if {$word eq "-capacitance"} {
          set value [expr {$value * $scale}]
        } elseif {$word eq "-resistance" && [lindex $words 0] eq "-via"} {
          set value [expr {[$via getResistance] * 1e-3}]
        }
        lappend words $value
      }
    }
    if {$corner ne ""} {
      lappend words -corner $corner
    }
    $command {*}$words
  }
}
