source [file dirname [info script]]/common.tcl
source $flow_dir/levels/$level.tcl
namespace upvar ::$level top_layer top_layer

read_kit {*}[partition_lefs]
read_db $out_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A partition ends on M6, whose straps are its supply pins. The top carries
# M7 straps over everything and keeps its own M5 and M6 to the channels.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$top_layer eq "M7"} {
  # The IR tool draws a partition's current at the middle and both ends of
  # each M6 pin. A pitch of a twelfth of the slice pitch puts VDD over every
  # slice's centre line and over the gaps between slices. The pattern stops
  # at the slices' east edge, and each strip gets a pair over its own M6.
  namespace upvar ::$level slice_x0 slice_x0 slice_x1 slice_x1 width die_width east_strip east_strip
  set m7_pitch [expr {round(($slice_x1 - $slice_x0) / 12 * 1000) / 1000.0}]
  set m7_offset [expr {round(fmod($slice_x0 + $::hsr_slice::width / 2 - 0.64, $m7_pitch) * 1000) / 1000.0}]
  set m7_pairs [expr {int(($slice_x1 + $::hsr_slice::width - $m7_offset) / $m7_pitch) + 1}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
    -offset $m7_offset -number_of_straps $m7_pairs
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
    -offset 1.0 -number_of_straps 1
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
    -offset [expr {round(($die_width - $east_strip / 2 - 0.32) * 1000) / 1000.0}] -number_of_straps 1
  # The deck wants 45 nm between V6 cuts, and the default array stands 34 apart.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # The pin clearance of the global route step takes the M4 stacks of the
  # M5 pair at the die edge over the stamp pins, and the next pair falls in
  # hsr_coarse's halo. The west strip therefore has a pair of its own.
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [set ::${level}::west_strap_x] -number_of_straps 1
}

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [[$inst getMaster] getName] }
}
set blocks [lsort -unique $blocks]
set partitions [lsearch -all -inline -not -exact $blocks $sram_master]

# SRAM GRID
# The SRAM supplies are M4 rails across the macro. The core M5 straps pass
# over it and drop onto every rail they cross.
if {$sram_master in $blocks} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# PARTITION GRID
# Partitions bring their own grid up to M6. The core grid's M7 straps run
# over them and drop onto their M6 pins. The core M5 and M6 straps stop at
# the partitions' obstructions, so the top's own rails live in the channels.
#
# The partitions' grid takes each instance's halo when it is defined, and the
# core straps stop at that halo. The outer rails of the north and middle
# channels lie on its edge and got no stack (run R9), so the grid is defined
# with the halo's north and south sides at zero. The full halo is put back
# for placement after pdngen.
set halos {}
if {[llength $partitions] > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    set halo [$inst getHalo]
    if {[[$inst getMaster] getName] ni $partitions || $halo eq "NULL"} { continue }
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    lappend halos $inst $margins
    odb::dbBox_destroy $halo
    odb::dbBox_create $inst [lindex $margins 0] 0 [lindex $margins 2] 0
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells $partitions -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

foreach {inst margins} $halos {
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst {*}$margins
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out_dir/3_pdn.odb
stage_log "done"
