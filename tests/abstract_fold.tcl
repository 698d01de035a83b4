# Abstract edits on hand-written cases
# Run: tclsh tests/abstract_fold.tcl OUT_DIR

source [file join [file dirname [info script]] .. flow common abstract.tcl]
set out [lindex $argv 0]
file mkdir $out
set cases [file join [file dirname [info script]] cases abstract]
set failures 0

proc expect {name passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

# Rectangles of a LEF, as "PIN name layer rect" or "OBS layer rect" lines
proc lef_shapes {path} {
  set shapes {}
  set owner ""
  set layer ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN { set owner "PIN [lindex $words 1]" }
      OBS { set owner OBS }
      LAYER { set layer [lindex $words 1] }
      RECT { lappend shapes "$owner $layer [lrange $words 1 4]" }
    }
  }
  close $file
  return $shapes
}

# Fold the three obstruction rectangles that touch a signal pin, and keep the
# rest, the one that touches the supply pin included
file copy -force $cases/edge_pins.lef $out/edge_pins.lef
set moved [fold_pin_shapes $out/edge_pins.lef 1.0]
expect good/moved [expr {$moved == 3}] "$moved rectangles moved, 3 expected"
set shapes [lef_shapes $out/edge_pins.lef]
foreach shape {
  {PIN a M4 0 2.0 0.084 2.024} {PIN a M4 0.084 2.0 0.5 2.024} {PIN b M4 0 3.0 0.084 3.024}
  {OBS M4 0.2 4.0 0.3 4.2} {OBS M4 1 1 9 9} {OBS M6 0 5.0 0.5 5.1}
} {
  expect "good/[lrange $shape 0 1]" [expr {[lsearch -exact $shapes $shape] >= 0}] "holds $shape"
}
foreach shape {{OBS M4 0 2.0 0.084 2.024} {OBS M4 0.084 2.0 0.5 2.024} {OBS M4 0 3.0 0.084 3.024}} {
  expect good/obstruction [expr {[lsearch -exact $shapes $shape] < 0}] "no longer holds $shape"
}

# The supply pin keeps its M6 shape, and its M1 sliver becomes an obstruction
set moved [supply_pins_on_layer $out/edge_pins.lef M6]
expect supply/moved [expr {$moved == 1}] "$moved supply rectangles moved, 1 expected"
set shapes [lef_shapes $out/edge_pins.lef]
expect supply/kept [expr {[lsearch -exact $shapes {PIN VDD M6 0 5.0 10 5.1}] >= 0}] "holds PIN VDD M6 0 5.0 10 5.1"
expect supply/obstruction [expr {[lsearch -exact $shapes {OBS M1 0 9.0 0.018 9.018}] >= 0}] "holds OBS M1 0 9.0 0.018 9.018"
expect supply/removed [expr {[lsearch -exact $shapes {PIN VDD M1 0 9.0 0.018 9.018}] < 0}] "no longer holds PIN VDD M1 0 9.0 0.018 9.018"

# Cut shapes join the obstructions, grouped by layer; an empty rectangle and an
# abstract without obstructions are refused
set added [add_cut_obstructions $out/edge_pins.lef {{V4 0.1 2.0 0.124 2.024} {V1 0.009 0.1 0.027 0.118} {V4 0.3 3.0 0.324 3.024}}]
expect cuts/added [expr {$added == 3}] "$added cut rectangles added, 3 expected"
set shapes [lef_shapes $out/edge_pins.lef]
foreach shape {{OBS V4 0.1 2.0 0.124 2.024} {OBS V1 0.009 0.1 0.027 0.118} {OBS V4 0.3 3.0 0.324 3.024}} {
  expect cuts/obstruction [expr {[lsearch -exact $shapes $shape] >= 0}] "holds $shape"
}
expect cuts/pins [expr {[lsearch -exact $shapes {PIN a M4 0 2.0 0.084 2.024}] >= 0}] "still holds PIN a M4 0 2.0 0.084 2.024"
set file [open $out/edge_pins.lef]
set layers [regexp -all -inline {LAYER V[0-9]} [read $file]]
close $file
expect cuts/grouped [expr {$layers eq {{LAYER V1} {LAYER V4}}}] "cut layer lines: $layers"
set refused [catch {add_cut_obstructions $out/edge_pins.lef {{V4 0.3 3.0 0.3 3.024}}} message]
expect cuts/empty [expr {$refused && [string match "*empty rectangle*" $message]}] \
  [expr {$refused ? $message : "an empty cut rectangle was accepted"}]
set file [open $out/no_obs.lef w]
puts $file "MACRO x\n  SIZE 1 BY 1 ;\nEND x"
close $file
set refused [catch {add_cut_obstructions $out/no_obs.lef {{V4 0.1 0.1 0.2 0.2}}} message]
expect cuts/no_obs [expr {$refused && [string match "*no OBS*" $message]}] \
  [expr {$refused ? $message : "an abstract without obstructions was accepted"}]

# Refuse a grown edge that bridges two pins
file copy -force $cases/edge_pins_grown.lef $out/edge_pins_grown.lef
set refused [catch {fold_pin_shapes $out/edge_pins_grown.lef 1.0} message]
expect grown/refused [expr {$refused && [string match "*touches the pins*" $message]}] \
  [expr {$refused ? $message : "the fold accepted a rectangle that bridges two pins"}]

# Top: the straps become the only supply shapes on M8 and M9, which lose
# their obstructions
file copy -force $cases/top_edge.lef $out/top_edge.lef
set straps {{VDD M8 0 4.0 20 4.4} {VDD M9 3.0 -0.009 3.4 10.009} {VSS M8 0 6.0 20 6.4} {VSS M9 7.0 -0.009 7.4 10.009}}
set written [supply_pins_from_straps $out/top_edge.lef {M8 M9} $straps]
expect straps/written [expr {$written == 4}] "$written strap rectangles written, 4 expected"
set shapes [lef_shapes $out/top_edge.lef]
foreach shape {
  {PIN VDD M8 0 4.0 20 4.4} {PIN VDD M9 3.0 -0.009 3.4 10.009} {PIN VSS M8 0 6.0 20 6.4}
  {PIN VSS M9 7.0 -0.009 7.4 10.009} {PIN VDD M1 0 8.991 0.5 9.009} {OBS M4 1 1 19 9}
} {
  expect "straps/[lrange $shape 0 1]" [expr {[lsearch -exact $shapes $shape] >= 0}] "holds $shape"
}
set left [lsearch -all -inline -regexp $shapes {^(OBS M[89] |PIN VDD M9 3.0 9.0 |PIN VDD M8 0 4.0 0.04 )}]
expect straps/open [expr {[llength $left] == 0}] "no other shape on M8 and M9: $left"
set refused [catch {supply_pins_from_straps $out/top_edge.lef {M8 M9} {{VCC M8 0 1 20 1.4}}} message]
expect straps/no_pin [expr {$refused && [string match "*no supply pin VCC*" $message]}] \
  [expr {$refused ? $message : "a strap of a net without a pin was accepted"}]

# Move the rail sliver off the supply pins, then close M1 to M7 inside the
# outer micron, dropping the obstructions that lie wholly inside
set moved [supply_pins_on_layer $out/top_edge.lef {M8 M9}]
expect top_supply/moved [expr {$moved == 1}] "$moved supply rectangles moved, 1 expected"
set dropped [close_layers $out/top_edge.lef {M1 M2 M3 M4 M5 M6 M7} 1.0]
expect closed/dropped [expr {$dropped == 3}] "$dropped inner rectangles dropped, 3 expected"
set shapes [lef_shapes $out/top_edge.lef]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set inner [lsearch -all -exact $shapes "OBS $layer 1 1 19 9"]
  expect closed/$layer [expr {[llength $inner] == 1}] "[llength $inner] inner obstructions on $layer, 1 expected"
}
foreach shape {{OBS M1 0 0.991 20 1.009} {OBS M4 0.084 2.0 0.5 2.024} {OBS M1 0 8.991 0.5 9.009}} {
  expect closed/band [expr {[lsearch -exact $shapes $shape] >= 0}] "holds $shape"
}
expect closed/inner [expr {[lsearch -exact $shapes {OBS M1 2 2 3 3}] < 0}] "no longer holds OBS M1 2 2 3 3"

# Hold the pins to the DEF: the good case passes with its edges and supply
# shapes counted, a pin on another layer and a pin missing from the DEF fail
set summary [compare_pins_with_def $out/top_edge.lef $cases/top_edge.def {M8 M9}]
set expected {{signal west M4} 1 {signal north M5} 1 {supply VDD M8} 1 {supply VDD M9} 1 {supply VSS M8} 1 {supply VSS M9} 1}
expect pins/good [expr {[lsort -stride 2 $summary] eq [lsort -stride 2 $expected]}] "summary $summary"
set file [open $cases/top_edge.def]
set def [read $file]
close $file
foreach {case edit pattern} {
  layer {"+ LAYER M4 ( -42 -12 ) ( 42 12 )" "+ LAYER M3 ( -42 -12 ) ( 42 12 )"} "*a: DEF shape M3*"
  missing {"- n + NET n" "- m + NET m"} "*n is not in the DEF*"
  unparsed {"+ FIXED ( 42 2012 ) N ;" "+ FIXED ( 42 2012 ) N + MASK 1 ;"} "*unparsed line*"
} {
  set file [open $out/top_edge_$case.def w]
  puts -nonewline $file [string map $edit $def]
  close $file
  set refused [catch {compare_pins_with_def $out/top_edge.lef $out/top_edge_$case.def {M8 M9}} message]
  expect pins/$case [expr {$refused && [string match $pattern $message]}] \
    [expr {$refused ? $message : "a DEF with a $case pin was accepted"}]
}

puts "abstract fold: $failures items failed"
exit [expr {$failures > 0}]
