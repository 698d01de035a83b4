# Test of the pin-shape fold of a partition's abstract (flow/common/abstract.tcl)
# on two hand-written abstracts. Run: tclsh tests/abstract_fold.tcl OUT_DIR
# The first must fold the three obstruction rectangles that touch a signal pin
# and keep the rest, the one that touches the supply pin included; the second,
# whose grown edge bridges two pins, must fail. The supply pin of the first must
# then keep only its M6 shape, its M1 sliver turned into an obstruction, and
# cut shapes must join the obstructions, an empty one refused.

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

file copy -force $cases/edge_pins_grown.lef $out/edge_pins_grown.lef
set refused [catch {fold_pin_shapes $out/edge_pins_grown.lef 1.0} message]
expect grown/refused [expr {$refused && [string match "*touches the pins*" $message]}] \
  [expr {$refused ? $message : "the fold accepted a rectangle that bridges two pins"}]

puts "abstract fold: $failures items failed"
exit [expr {$failures > 0}]
