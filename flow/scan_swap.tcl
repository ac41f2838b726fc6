# Every DFFHQNx1 becomes an SDFHx1 of the same name with D, CLK and QN kept,
# SE on scan_en and SI on a tie-low net until the chains are stitched after
# global placement. The two masters differ in pins, so each flop is rebuilt.
set block [ord::get_db_block]
set scan_masters {}
foreach vt $vt_flavours {
  dict set scan_masters DFFHQNx1_ASAP7_75t_$vt [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
}
set tie_master   [[ord::get_db] findMaster $tielo_cell]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net in $level"
}

set tie_net [odb::dbNet_create $block scan_si_low]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} { continue }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

# Any other flop without scan is an error: the netlist may only hold DFFHQNx1.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left] > 0} {
  error "scan swap: flops without a scan twin: [lrange $left 0 9] ([llength $left])"
}

puts "scan swap: $swapped DFFHQNx1 replaced by SDFHx1 in $level"
set report [open $out_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
close $report
