# A scan chain cut in the middle

# Disconnect the scan input of one flop in the middle of the port's chain 0 on
# the routed database. check_floorplan must fail on scan_chains: the chain no
# longer reaches scan_out[0], and the flops behind the cut are on no chain.
set flops [lsearch -all -inline -index 0 [scan_chain_elements 0] flop]
if {[llength $flops] < 800} {
  error "chain_cut: chain 0 has [llength $flops] flops"
}
set victim [lindex $flops 799 1]
[$victim findITerm SI] disconnect
puts "chain_cut: [$victim getName] no longer takes a scan input"
