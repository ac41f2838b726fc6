source [file dirname [info script]]/../flow/common.tcl

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
file mkdir $out_dir

# PORT GROUPS
# Name, direction and the ports of each group that the ECO revision touches,
# with stamp_ready and the credits for comparison.
set groups {
  stamp_in     in  {stamp_valid stamp_data*}
  stamp_ready  out {stamp_ready}
  dispatch     out {disp_valid* disp_quad*}
  tile_update  in  {tile_upd_valid tile_upd_data*}
  credits      in  {credit_return*}
}

# SLACK
proc group_slack {direction ports path_delay scene} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $ports] -path_delay $path_delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -scenes $scene]
  set worst ""
  set endpoint ""
  set failing 0
  set close 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} { incr failing }
    if {$slack < 20} { incr close }
  }
  return [list $worst $failing $close [llength $paths] $endpoint]
}

foreach {name direction ports} $groups {
  lassign [group_slack $direction $ports max ss] setup setup_failing setup_close count setup_end
  lassign [group_slack $direction $ports min ff] hold hold_failing hold_close - hold_end
  puts [format "port_timing %s: %d paths, setup %.1f ps at SS (%d negative, %d under 20 ps, worst at %s)" \
    $name $count $setup $setup_failing $setup_close $setup_end]
  puts [format "port_timing %s: hold %.1f ps at FF (%d negative, %d under 20 ps, worst at %s)" \
    $name $hold $hold_failing $hold_close $hold_end]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  report_checks $side [get_ports $ports] -path_delay max -scenes ss -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${name}_setup_ss.rpt
}

puts [format "port_timing all: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

# PORT REGISTERS
# The first register behind each input port and the last in front of each
# output port, with the level that holds it. A block instance here would
# put the port's path inside a partition.
foreach {name direction ports} $groups {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set levels [dict create]
  set owners [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set level [expr {$master in {hsr_slice hsr_coarse} ? $master : "adige_hsr"}]
    dict incr levels $level
    regsub {\.[^.]*$} $inst_name {} owner
    dict incr owners "$level $owner [regsub {x[0-9].*} $master {}]"
  }
  puts "port_registers $name: [dict get $levels]"
  dict for {owner count} $owners { puts "port_registers $name: $owner $count pins" }
}
