source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/levels/$level.tcl
set eco_dir [file dirname [file normalize [info script]]]
set base_dir $::env(BASE_DIR)
set report_dir $out_dir/backend_logs
file mkdir $report_dir

# BASE DATABASE
read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $base_dir/6_final.odb

# scan_en stays free, as in the base's routed repair.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

# ROUTED ROUND
# The round reads the base's extracted parasitics, takes the fill out, locks
# the placed cells and opens the incremental global route.
set round_script $flow_dir/eco_round.tcl
if {![file exists $round_script]} { error "adige_hsr_eco: $round_script is missing" }
source $round_script
eco_round_begin $base_dir/views/$level.spef
stage_log "round begun"

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read: read before the wires, it picks it
# on unloaded wires (see the base's round in flow/eco.tcl). The SDC is read
# again, and the wires after it, since a load set by a later SDC is timed
# wrongly until they are read again.
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
read_spef -corner ss $base_dir/views/$level.spef
read_spef -corner ff $base_dir/views/$level.spef

set before_setup [sta::worst_slack -max -scene ss]
set before_hold [sta::worst_slack -min -scene ff]

# PINS
source $eco_dir/move_tile_pins.tcl
stage_log "pins"

# REPAIR SCOPE
# The resizer takes no list of nets, so every cell and net outside the
# paths between the changed ports and their port registers is made
# dont_touch for the repairs and released after them. The port registers
# stay fixed too, because they are sinks of the frozen clock tree.
set block [ord::get_db_block]
set changed_ports {stamp_valid stamp_data* tile_upd_valid tile_upd_data* disp_valid* disp_quad*}
set free_insts [dict create]
foreach cell [concat \
    [get_fanout -from [get_ports {stamp_valid stamp_data* tile_upd_valid tile_upd_data*}] -flat -only_cells] \
    [get_fanin -to [get_ports {disp_valid* disp_quad*}] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [string match SDFH* [[$inst getMaster] getName]]} { continue }
  dict set free_insts $inst 1
}
set free_nets [dict create]
foreach bterm [$block getBTerms] {
  foreach pattern $changed_ports {
    if {[string match $pattern [$bterm getName]]} { dict set free_nets [$bterm getNet] 1 }
  }
}
dict for {inst -} $free_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getSigType] eq "CLOCK"} { error "repair scope: clock net [$net getName] at [$inst getName]" }
    dict set free_nets $net 1
  }
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[dict exists $free_insts $object] || [dict exists $free_nets $object] || [$object isDoNotTouch]} { continue }
  $object setDoNotTouch 1
  lappend held $object
}
puts [format "repair scope: %d cells and %d nets free, %d objects held" \
  [dict size $free_insts] [dict size $free_nets] [llength $held]]

# REPAIR
# Setup is taken by threshold swaps alone, which keep every footprint and
# wire. Buffering needs global routes that a routed database read anew does
# not hold (RSZ-0074), and a sized-up buffer stayed locked over its
# neighbour through the round (DPL-0033, run E2). No buffer is removed, so
# no cell of the base disappears. The margin covers the fresh extraction of
# the finished revision, which the repair does not see.
repair_design
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_buffer_removal
# A hold buffer goes in front of its endpoint, which a held cell refuses.
# In run S21 the setup swaps took the stamp_valid delay chain's HB cells,
# stamp_out_valid_reg then read -19.1 ps at FF, and the hold repair stopped
# with RSZ-3009 on the register's held D pin. The loads of the free nets
# therefore leave the held set for the hold repair: the round keeps them
# LOCKED where they stand, and no buffer goes on a clock net.
set released 0
set held_set [dict create]
foreach object $held { dict set held_set $object 1 }
dict for {net -} $free_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![$inst isDoNotTouch] || ![dict exists $held_set $inst]} { continue }
    $inst setDoNotTouch 0
    incr released
  }
}
puts "hold repair scope: $released loads of free nets released"

# HOLD AT THE ENDPOINT
# The resizer may buffer a hold path ahead of a branch. In run S21 it put
# its buffer at the stamp_valid pin, which also delays the path to
# stamp_taken_reg: setup there fell from +61.0 to +20.8 ps, the setup
# margin, and stamp_out_valid_reg was left at +2.2 ps of hold, -0.5 ps in
# sign-off. An endpoint under the hold margin therefore first gets buffers
# at its own D pin, which delay no other path, one a round while its own
# setup keeps the setup margin; the resizer takes what is left.
set hold_margin 5.0
set setup_margin 20.0
set endpoint_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  # The paths are read out before any buffer goes in, which invalidates them.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isDoNotTouch]} { continue }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_margin + 15.0} {
      puts "hold at endpoint: $name left to the resizer, setup [format %.1f $setup] ps"
      continue
    }
    set box [$inst getBBox]
    incr endpoint_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_vt -load_pins [list $pin] \
      -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name eco_hold_$endpoint_buffers -net_name eco_hold_net_$endpoint_buffers
    puts [format "hold at endpoint: %s at %.1f ps, setup %.1f ps, buffer eco_hold_%d" \
      $name $slack $setup $endpoint_buffers]
    incr added
  }
  if {$added == 0} { break }
}
puts "hold at endpoint: $endpoint_buffers buffers"
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_gate_cloning
foreach object $held { $object setDoNotTouch 0 }
stage_log "repair"

set after_setup [sta::worst_slack -max -scene ss]
set after_hold [sta::worst_slack -min -scene ff]
set summary [open $report_dir/eco_revision_summary.rpt w]
puts $summary "level $level"
puts $summary [format "before_setup_wns_ss_ps %.1f" $before_setup]
puts $summary [format "before_hold_wns_ff_ps %.1f" $before_hold]
puts $summary "moved_pins [llength $::eco_changed_nets]"
puts $summary [format "setup_wns_ss_ps %.1f" $after_setup]
puts $summary [format "hold_wns_ff_ps %.1f" $after_hold]
close $summary
puts [exec cat $report_dir/eco_revision_summary.rpt]
report_checks -path_delay max -group_path_count 20 -scenes ss -digits 1 > $report_dir/eco_revision_setup_ss.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff -digits 1 > $report_dir/eco_revision_hold_ff.rpt

# The round writes the database that the finishing stage reads.
eco_round_end $out_dir/5_5_eco.odb
stage_log "done"
