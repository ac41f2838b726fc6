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
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
  # The deck wants 45 nm between V6 cuts, and the default array stands 34 apart.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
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
if {[llength $partitions] > 0} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells $partitions -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out_dir/3_pdn.odb
stage_log "done"
