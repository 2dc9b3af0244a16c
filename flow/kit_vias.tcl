# Via resistances of the kit's technology LEF, back in the database

# The flow's detailed placement replays the platform's layer values, whose
# via figures are a tenth of the kit's, and they stay in the database for
# every later step. Each cut layer takes its RESISTANCE from the LEF again.
set tech [[ord::get_db] getTech]
set restored {}
set layer_name ""
set layer_type ""
set stream [open $::env(TECH_LEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
    set layer_type ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> layer_type]} {
  } elseif {$layer_name ne "" && $layer_type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> value]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      $layer setResistance $value
      lappend restored "$layer_name $value"
    }
  }
}
close $stream
if {![llength $restored]} {
  utl::error FLW 960 "no cut-layer resistance found in $::env(TECH_LEF)"
}
utl::info FLW 961 "kit via resistances: [join $restored {, }] ohm"
