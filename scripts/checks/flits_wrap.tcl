# Flit count wrap proof

yosys -import

set rtl $::env(FLITS_WRAP_RTL)
set harness [file join [file dirname [file normalize [info script]]] flits_wrap.sv]

# Read the control block and bring out its notice and count registers
puts "flits_wrap: reading aff_top_control from $rtl"
read_verilog -sv {*}[glob $rtl/lib/*.sv] $rtl/aff_top_control.sv
hierarchy -top aff_top_control
yosys proc
expose -dff aff_top_control/w:accept_q aff_top_control/w:flits_q

# Break one count bit for the test of this proof (FLITS_WRAP_BREAK = bit:value). The bit
# is held at the value, so a carry into it is lost or the count cannot wrap.
if {[info exists ::env(FLITS_WRAP_BREAK)] && $::env(FLITS_WRAP_BREAK) ne ""} {
  lassign [split $::env(FLITS_WRAP_BREAK) :] bit value
  set flops [tee -q -s result.string select -list aff_top_control/w:flits_q %ci1 aff_top_control/t:\$dff %i]
  set flops [split [string trim $flops] "\n"]
  if {[llength $flops] != 1} {
    puts "FAIL flits_wrap: the break needs the counts in one register, found [llength $flops]"
    exit 1
  }
  set flop [lindex [split [lindex $flops 0] /] 1]
  puts "flits_wrap: broken copy, flits_q bit $bit held at $value"
  mutate -mode const$value -module aff_top_control -cell $flop -port \\D -portbit $bit
}

# Join the harness that keeps the step before
read_verilog -sv $harness
hierarchy -top flits_wrap_proof
yosys proc
flatten
opt_clean

# Run one proof of one step from any state, and report it. A failed sat command would stop
# the script, so its report is read instead.
set failures 0
proc prove {name args} {
  global failures
  set report [tee -q -s result.string sat -seq 2 -prove-skip 1 {*}$args]
  if {[regexp {SUCCESS!} $report] && ![regexp {FAIL!} $report]} {
    puts "PASS flits_wrap: $name"
  } else {
    puts "FAIL flits_wrap: $name"
    incr failures
  }
}

for {set n 0} {$n < 4} {incr n} {
  set count "flits_q\[[expr {32 * $n + 31}]:[expr {32 * $n}]\]"
  set wrap [list -set-at 1 rst_n 1 -set-at 1 $count 32'hffffffff -set-at 1 accept_q\[$n\] 1]

  # Check that a step with reset high can start at the wrap, so that its proof is not empty
  set report [tee -q -s result.string sat -seq 2 {*}$wrap]
  if {![regexp {model found:} $report]} {
    puts "FAIL flits_wrap: link $n, no step starts at the wrap"
    incr failures
  }

  prove "link $n, count plus notice modulo 2^32" -set-at 1 rst_n 1 -prove count_ok\[$n\] 1
  prove "link $n, 32'hffffffff plus 1 is 0" {*}$wrap -prove $count 0
  prove "link $n, reset clears the count" -set-at 1 rst_n 0 -prove clear_ok\[$n\] 1
}

if {$failures == 0} {
  puts "flits_wrap: PASS"
  exit 0
}
puts "flits_wrap: FAIL, $failures proofs failed"
exit 1
