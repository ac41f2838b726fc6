source [file dirname [info script]]/../flow/common.tcl

# Copies of a good database and SDC with known faults, on which both checks
# must fail: an SRAM flipped to face the die edge, one SRAM pushed onto its
# neighbour, an SRAM supply pin taken off its net, a constraint on a port
# that does not exist, an output without a delay and a clock removed.
set bad_dir $out_dir/bad_inputs
file mkdir $bad_dir

read_kit
read_db $::env(ODB)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $srams]

# The flip keeps the macro's outline where it was.
set west [lindex $srams 0]
set flipped [expr {[$west getOrient] eq "R180" ? "MX" : "MY"}]
set before [$west getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$west setPlacementStatus PLACED
$west setOrient $flipped
set after [$west getBBox]
lassign [$west getLocation] x y
$west setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$west setPlacementStatus FIRM
puts "flipped [$west getName] to $flipped"

set east [lindex $srams end]
set neighbour [lindex $srams end-1]
set shift [expr {[[$east getBBox] xMin] - [[$neighbour getBBox] xMax] + [dbu 2.0]}]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x - $shift}] $y
$east setPlacementStatus FIRM
puts "moved [$east getName] 2 um onto [$neighbour getName]"

[$east findITerm VDD] disconnect
puts "disconnected [$east getName]/VDD"

write_db $bad_dir/bad.odb

set sdc [open $bad_dir/bad.sdc w]
puts $sdc "source $::env(SDC)"
puts $sdc "set_false_path -to \[get_ports no_such_port\]"
puts $sdc "unset_output_delay -clock clk \[get_ports {quad_out\[0\]}\]"
puts $sdc "delete_clock \[get_clocks ring_clk\]"
close $sdc
