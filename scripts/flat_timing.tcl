# RUN SETTINGS
set mode   $::env(MODE)
set corner $::env(CORNER)
set root   [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : "build"}]
set out    [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]/${mode}_$corner
set kit_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set top adige_hsr
set partitions {hsr_slice hsr_coarse}
set sram_master fakeregfile_128x64
set sram_clock_pins {wclk rclk}
set skew_limit 100.0
set path_type [dict get {ss max ff min} $corner]
file mkdir $out

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "flat_timing $::mode $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc figure {name value} {
  puts "figure $::mode $::corner $name $value"
}

# Tool output is captured and every line must match one of the patterns.
# A line that matches none, or a section with no line at all, fails.
proc capture {section patterns args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  set handle [open $::out/$section.rpt w]
  puts -nonewline $handle $text
  close $handle
  if {$status} {
    verdict $section 0 "command failed: $message"
    return {}
  }
  set matches {}
  set unparsed {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} { continue }
    set found 0
    foreach pattern $patterns {
      if {[regexp $pattern [string trim $line] -> value]} {
        lappend matches $value
        set found 1
        break
      }
    }
    if {!$found} { lappend unparsed $line }
  }
  if {[llength $unparsed] > 0} {
    verdict $section 0 "unparsed line '[lindex $unparsed 0]' ([llength $unparsed] in all)"
    return {}
  }
  if {[llength $matches] == 0} {
    verdict $section 0 "no report"
    return {}
  }
  return $matches
}

# FILES
# Every level's final netlist and parasitics, and the kit's Liberty of the
# corner. A missing file stops the run before anything is read.
set tag [dict get {ss SS ff FF} $corner]
set libs {}
foreach vt {R L SL} {
  lappend libs \
    $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
lappend libs $kit_dir/lib/NLDM/$sram_master.lib
set sdc flow/sdc/${top}_$mode.sdc

set missing {}
foreach file [concat $libs [list $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
foreach level [concat $partitions [list $top]] {
  foreach kind {v spef} {
    set file $root/$level/views/$level.$kind
    if {![file readable $file] || [file size $file] == 0} { lappend missing $file }
    dict set inputs $level $kind $file
  }
}
verdict files [expr {[llength $missing] == 0}] \
  "[expr {[llength $partitions] + 1}] netlists and parasitics, [llength $libs] libraries, missing: $missing"
if {[llength $missing] > 0} { finish }

# DESIGN
foreach lib $libs { read_liberty $lib }
foreach level [concat $partitions [list $top]] {
  read_verilog [dict get $inputs $level v]
}
if {![link_design $top]} {
  verdict link 0 "$top does not link"
  finish
}

set instances {}
foreach part $partitions {
  set cells [get_cells -quiet -filter "ref_name == $part" *]
  if {[llength $cells] == 0} {
    verdict instances 0 "no instance of $part in $top"
    finish
  }
  foreach cell $cells { dict set instances [get_full_name $cell] $part }
}
verdict instances 1 "[dict size $instances] partition instances: [dict keys $instances]"

# PARASITICS
# The top's own SPEF, then each partition's under its instance path.
read_spef [dict get $inputs $top spef]
dict for {instance part} $instances {
  read_spef -path $instance [dict get $inputs $part spef]
}

# OpenSTA also lists drivers that no wire leaves, which have nothing to
# extract. These are the outputs of the CTS dummy loads (clkload*), which
# are not connected, and outputs whose net has no load pin, which the router
# leaves unrouted. They are counted apart, and any other unannotated or
# partly annotated driver fails.
set lines [capture annotation {{^(Found \d+ (?:partially )?unannotated drivers\.)$} {^(\S+)$}} \
  report_parasitic_annotation -report_unannotated]
set section {}
set counts {}
set drivers {}
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section eq "unannotated"} {
    lappend drivers $line
  }
}

if {[llength $lines] > 0} {
  set classes [dict create unconnected {} unloaded {} loaded {} unknown {}]
  foreach name $drivers {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      dict lappend classes unknown $name
      continue
    }
    if {[$pin net] eq "NULL"} {
      dict lappend classes unconnected $name
      continue
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} { incr loads }
    }
    $iterator finish
    dict lappend classes [expr {$loads > 0 ? "loaded" : "unloaded"}] $name
  }

  set handle [open $out/unannotated.rpt w]
  dict for {class names} $classes {
    foreach name $names { puts $handle "$class $name" }
  }
  close $handle

  set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : -1}]
  set partial [expr {[dict exists $counts partial] ? [dict get $counts partial] : -1}]
  figure unannotated_drivers $unannotated
  dict for {class names} $classes {
    figure ${class}_unannotated_drivers [llength $names]
  }
  figure partially_annotated_drivers $partial
  set loaded [llength [dict get $classes loaded]]
  set unknown [llength [dict get $classes unknown]]
  verdict annotation [expr {$unannotated == [llength $drivers] && $loaded == 0 && $unknown == 0 && $partial == 0}] \
    "$unannotated unannotated drivers and [llength $drivers] listed, $loaded with a load, $unknown not found,\
    [llength [dict get $classes unconnected]] unconnected and [llength [dict get $classes unloaded]] without a load,\
    $partial partially annotated"
}

# CONSTRAINTS
# The top's SDC of the mode, with the clocks propagated. Its port budgets
# then count from the mean arrival over the registers of every level.
set ::clock_tree_built 1
set ::flat_timing 1
source $sdc

# SLACK
# Setup at SS, hold at FF.
set check [dict get {max setup min hold} $path_type]
set worst [capture ${check}_wns {{^worst slack (?:max |min )?(\S+)$}} report_worst_slack -$path_type -digits 2]
set total [capture ${check}_tns {{^tns (?:max |min )?(\S+)$}} report_tns -$path_type -digits 2]
if {[llength $worst] == 1 && [llength $total] == 1} {
  figure ${check}_wns_ps [lindex $worst 0]
  figure ${check}_tns_ps [lindex $total 0]
  verdict $check [expr {[lindex $worst 0] >= 0}] "worst slack [lindex $worst 0] ps, total [lindex $total 0] ps"
} elseif {[llength $worst] > 1 || [llength $total] > 1} {
  verdict $check 0 "more than one worst slack or total"
}

# PATHS
# The worst paths in full. The first slack must be the worst slack above.
set report $out/${check}_paths.rpt
sta::redirect_file_begin $report
report_checks -path_delay $path_type -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2
sta::redirect_file_end
set handle [open $report]
set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $handle]]
close $handle
if {[llength $slacks] == 0} {
  verdict paths 0 "no path with a slack in $report"
} elseif {[llength $worst] == 1} {
  set first [lindex $slacks 1]
  verdict paths [expr {abs($first - [lindex $worst 0]) < 0.02}] \
    "[expr {[llength $slacks] / 2}] paths, first slack $first ps"
}

# SKEW ACROSS THE HIERARCHY
# Clock arrival at SS (late) or FF (early) at every register clock pin of
# every level, and at the SRAM clock pins, which are listed apart.
set property arrival_${path_type}_rise
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} { continue }
  set clocks [get_property $pin clocks]
  set arrival [expr {[llength $clocks] == 1 ? [get_property $pin $property] : ""}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  dict lappend sinks [get_property $clocks name] [list register [get_full_name $pin] $arrival]
}
figure unclocked_register_pins $unclocked

# In shift mode OpenSTA passes no edge through a clock gate whose test
# enable is held at 1, so the gated registers have no clock there and the
# skew covers the free ones only. In func mode every register must have one.
if {$mode eq "func"} {
  verdict clock_pins [expr {$unclocked == 0}] "$unclocked register clock pins without one clock and an arrival"
} else {
  puts "NOTE clock_pins: $unclocked register clock pins behind clock gates have no clock in $mode mode and are left out of the skew"
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $sram_master" *] {
  foreach name $sram_clock_pins {
    set pin [get_pins [get_full_name $cell]/$name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { continue }
    dict lappend sinks [get_property $clocks name] [list sram [get_full_name $pin] [get_property $pin $property]]
  }
}

set handle [open $out/skew.rpt w]
foreach clock {clk ring_clk} {
  if {![dict exists $sinks $clock]} {
    verdict skew_$clock 0 "no register clock pin on $clock"
    continue
  }
  foreach kind {register sram} {
    set entries [lsort -real -index 2 [lsearch -all -inline -index 0 [dict get $sinks $clock] $kind]]
    if {[llength $entries] == 0} { continue }
    lassign [lindex $entries 0] - early_pin early
    lassign [lindex $entries end] - late_pin late
    set skew [expr {$late - $early}]
    puts $handle [format "%s %s pins %d earliest %.1f %s latest %.1f %s skew %.1f" \
      $clock $kind [llength $entries] $early $early_pin $late $late_pin $skew]
    figure ${clock}_${kind}_pins [llength $entries]
    figure ${clock}_${kind}_arrival_ps [format "%.1f %.1f" $early $late]
    figure ${clock}_${kind}_skew_ps [format %.1f $skew]
    if {$kind eq "register"} {
      verdict skew_$clock [expr {$skew <= $skew_limit}] \
        [format "%.1f ps over %d register clock pins (%.1f to %.1f ps), limit %.0f ps" \
          $skew [llength $entries] $early $late $skew_limit]
    }
  }
  set levels {}
  foreach entry [lsearch -all -inline -index 0 [dict get $sinks $clock] register] {
    lassign $entry - name arrival
    set level [lindex [split $name /] 0]
    if {![dict exists $instances $level]} { set level $top }
    dict lappend levels $level $arrival
  }
  dict for {level arrivals} $levels {
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $handle [format "%s level %s registers %d min %.1f mean %.1f max %.1f" $clock $level \
      [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
  }
}
close $handle
puts [exec cat $out/skew.rpt]

finish
