yosys -import

set top $::env(SYNTH_TOP)
set comb_libs $::env(SYNTH_COMB_LIBS)
set seq_lib $::env(SYNTH_SEQ_LIB)

# READ
# Kit cells and the register file come in as black boxes from Liberty.
foreach lib [concat $seq_lib $comb_libs $::env(SYNTH_MACRO_LIBS)] {
    read_liberty -lib $lib
}

set slang_args [list --top $top --ignore-assertions]
foreach module [concat fakeregfile_128x64 ICGx1_ASAP7_75t_R $::env(SYNTH_BLACKBOXES)] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# read_slang hands a partition instance the generate variables of the
# partition's RTL as parameters. The partitions take none, so drop them all.
foreach module $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# GENERIC SYNTHESIS
# No FSM recoding, so that every register keeps its RTL name.
synth -top $top -flatten -nofsm -run begin:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast

# REGISTERS
# Name each flop after the RTL bit it holds before mapping, which keeps the
# names through scan insertion and eases the equivalence proof.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use {}
foreach cell {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASR*
} {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -fast

# LOGIC MAPPING
setundef -zero
set constraints [open abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

set lib_args {}
foreach lib $comb_libs {
    lappend lib_args -liberty $lib
}
set delay_target $::env(SYNTH_DELAY_TARGET)
abc -D $delay_target -constr abc.constr {*}$lib_args {*}$dont_use -dont_use DFF*

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

# REPORTS
set stat_libs [concat $lib_args -liberty $seq_lib]
foreach lib $::env(SYNTH_MACRO_LIBS) {
    lappend stat_libs -liberty $lib
}
tee -o stat.txt stat -top $top {*}$stat_libs

set tally [dict create cells 0 L 0 R 0 SL 0 flops 0 gates 0]
set report [open stat.txt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell vt]} {
        continue
    }
    dict incr tally cells $count
    dict incr tally $vt $count
    if {[string match DFF* $cell]} { dict incr tally flops $count }
    if {[string match ICG* $cell]} { dict incr tally gates $count }
}
close $report

set summary [open stat.txt a]
puts $summary "\n=== summary ===\n"
puts $summary [format "kit cells      %6d" [dict get $tally cells]]
foreach vt {L R SL} {
    puts $summary [format "%-4s cells      %6d  %5.1f%%" ${vt}VT [dict get $tally $vt] \
        [expr {100.0 * [dict get $tally $vt] / max(1, [dict get $tally cells])}]]
}
puts $summary [format "flops          %6d" [dict get $tally flops]]
puts $summary [format "clock gates    %6d" [dict get $tally gates]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec netlist.v
