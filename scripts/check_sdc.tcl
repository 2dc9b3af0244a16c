# Constraint check of a placed database: every list matches, every endpoint is timed

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{256x32,256x64,64x64}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set sdc $::env(CHECK_SDC)
set failures 0
proc item {name ok detail} {
  global failures
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# A name that matches nothing is only a warning to the timer, and the
# command then constrains nothing, so any warning while reading counts.
utl::teeStringBegin
read_sdc $sdc
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} [utl::teeStringEnd]]
item "$sdc lists" [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings while reading[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"

# endpoints
foreach {check option} {
  "unconstrained endpoints" -unconstrained_endpoints
  "unclocked registers" -no_clock
  "clocks on one register" -multiple_clock
  "loops" -loops
} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set report [string trim [sta::redirect_string_end]]
  set lines [split $report "\n"]

  # The spare flops have their clock pin tied off, so they are listed apart.
  if {$option eq "-no_clock" && $report ne ""} {
    set others {}
    set spares 0
    foreach line [lrange $lines 1 end] {
      if {[regexp {^\s*spare_\d+_\d+/CLK$} $line]} {
        incr spares
      } else {
        lappend others [string trim $line]
      }
    }
    if {![regexp {There are (\d+) unclocked} [lindex $lines 0] -> listed] || $listed != $spares + [llength $others]} {
      item "$sdc $check" 0 "report not understood, first: [lindex $lines 0]"
      continue
    }
    item "$sdc $check" [expr {![llength $others]}] \
      "[llength $others] besides the $spares spare flops[expr {[llength $others] ? ", first: [lindex $others 0]" : ""}]"
    continue
  }
  item "$sdc $check" [expr {$report eq ""}] \
    "[expr {$report eq "" ? "none" : "[llength $lines] lines, first: [lindex $lines 0]"}]"
}

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "0 failed"
