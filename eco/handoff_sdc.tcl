source [file dirname [file normalize [info script]]]/../flow/common.tcl

read_kit {*}[partition_lefs]
read_corners {ss} [partition_libs]
read_db $::env(ODB)
read_spef -corner ss $::env(SPEF)

# The clock tree is built, so the port delays are written against the
# registers nearest each clock's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "handoff_sdc: $::env(SDC) written to $::env(SDC_OUT)"
