# TOP ROUND
# The top's routed repair round is flow/eco.tcl with more room for hold
# buffers. There the round keeps the tree step's extra hold uncertainty on
# u_dispatcher's dead_* registers (flat timing read -1.22 ps of hold at FF
# into them when it did not), and run S6's top then found 866 endpoints
# under its 10 ps margin at FF and stopped with RSZ-0060 at 656 buffers,
# the 5% of the design's instances that the round allows. A partition's
# round is unchanged.
set top_hold_buffer_percent 15

rename repair_timing ::top_eco_repair_timing
proc repair_timing {args} {
  set i [lsearch -exact $args -max_buffer_percent]
  if {$i >= 0} { lset args [expr {$i + 1}] $::top_hold_buffer_percent }
  ::top_eco_repair_timing {*}$args
}

source [file join [file dirname [info script]] eco.tcl]
