# ---------------------------------------------------------------------------
# top_liberty.tcl : top timing model of one mode and corner
# ---------------------------------------------------------------------------

source $::env(TOP_SETTINGS)
set_thread_count $::env(HANDOFF_THREADS)
set view $::env(HANDOFF_VIEW)
set folder $::env(HANDOFF_FOLDER)
set engine_folder $::env(HANDOFF_ENGINE_FOLDER)
lassign [split $view _] mode corner
set corner_tag [string toupper $corner]
set library $folder/ceanothus_det_$view.lib

# ============================================================================
#  Technology, cells and macros
# ============================================================================
read_lef $top_platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $top_thresholds {
  read_lef $top_platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $top_platform_dir/lef/fakeregfile_128x64.lef
read_lef $engine_folder/det_engine.lef
read_db $::env(HANDOFF_TOP_DB)

# ============================================================================
#  Liberty of one corner
# ============================================================================
# Only this view's corner is loaded, as for the engine's views. The register
# file has a typical view only, and every corner reads it.
suppress_message STA 1212
foreach vt $top_thresholds {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $top_platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner_tag}_nldm_${date}.lib.gz
  }
  read_liberty $top_platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner_tag}_nldm_220123.lib
}
set register_file_lib $top_platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $register_file_lib
set engine_lib $engine_folder/det_engine_$view.lib
read_liberty $engine_lib

# ============================================================================
#  Parasitics and constraints
# ============================================================================
# Parasitics come first, or the constraints' port loads stay in estimated
# nets and the model counts them twice.
read_spef $folder/ceanothus_det_$corner.spef

source [file join [file dirname [info script]] clock_drivers.tcl]
set ::clock_tree_built 1
set sdc [file normalize constraints/ceanothus_det_$mode.sdc]
read_sdc $sdc
check_undriven_clock_ports

# clk_d2 and clk_d4 are defined on the test mux outputs, so their ports
# would get no arc. Each is also defined on clk_ch, whose edges align with
# its own, and stopped there, as in the engine's views.
foreach {name divisor} {clk_d2 2 clk_d4 4} {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} continue
  set sources [get_property $clock sources]
  create_generated_clock -name $name -source [get_ports clk_ch] -master_clock clk_ch \
    -divide_by $divisor -add [concat $sources [get_ports clk_ch]]
  set_sense -type clock -stop_propagation -clocks $clock [get_ports clk_ch]
}
set_propagated_clock [all_clocks]

write_timing_model -library_name ceanothus_det_$view -cell_name ceanothus_det $library

# ============================================================================
#  Insertion at the top's flip-flops
# ============================================================================
# Every arc of the model is written without the constraints' derates, and
# so is the insertion. A sink is a flip-flop of the top. The divider flops
# belong to the tree, and the engines' and banks' clock pins are macro pins,
# so none of them is a sink. Each sink's arrival of both edges is measured
# from its clock port, whose own arrival is zero. A divided clock's falling
# edge follows a rising edge of clk_ch, so only its rising edge counts.
sta::unset_timing_derate_cmd

set divider_flops [dict create]
set generated {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  lappend generated [get_name $clock]
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq "clk_ch"} continue
    foreach cell [get_fanin -to $source -flat -only_cells] {
      dict set divider_flops [get_full_name $cell] 1
    }
  }
}

set clock_port [dict create clk_ch clk_ch clk_d2 clk_ch clk_d4 clk_ch clk_wr clk_wr pclk pclk]
set arrivals [dict create]
set sinks [dict create]
sta::worst_slack_cmd max
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $divider_flops [get_full_name $cell]]} continue
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  dict set sinks [get_full_name $pin] 1
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock arrival_corner clock_edge
        if {$clock_edge ne $edge} continue
        if {$edge eq "fall" && $clock in $generated} continue
        dict lappend arrivals [list $clock $edge $side] [expr {$time * 1e12}]
      }
    }
  }
}

# Insertion of each clock and of each port, in ps: the earliest and the
# latest arrival
set clock_insertion [dict create]
set port_times [dict create]
dict for {key times} $arrivals {
  lassign $key clock edge side
  dict set clock_insertion $key [tcl::mathfunc::$side {*}$times]
  dict lappend port_times [list [dict get $clock_port $clock] $edge $side] {*}$times
  puts [format "insertion %s %s %s: %d sinks, %.1f to %.1f ps, mean %.1f ps" $clock $edge $side [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set insertion [dict create]
foreach port {clk_ch clk_wr pclk} {
  foreach edge {rise fall} {
    foreach side {min max} {
      set key [list $port $edge $side]
      if {![dict exists $port_times $key]} { error "top_liberty: no $side arrival of a $edge edge from $port at a flip-flop" }
      dict set insertion $key [tcl::mathfunc::$side {*}[dict get $port_times $key]]
    }
  }
}

# ============================================================================
#  Insertion check against the clock latency report
# ============================================================================
# report_clock_latency counts every clock pin that a clock reaches, divider
# flops and macros included. Where its earliest or latest pin is one of the
# sinks above, its figure must equal the clock's insertion. Otherwise the pin
# lies outside the sinks, and the insertion must fall inside its range. Its
# network latency is compared, because for a divided clock the report adds
# the source latency to an arrival that already holds it.
proc latency_report {clocks} {
  sta::redirect_string_begin
  report_clock_latency -clock $clocks -digits 3
  set text [sta::redirect_string_end]
  set found [dict create]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} { set pins {}; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+network latency (\S+)$} $line -> figure pin]} {
      lappend pins $figure $pin
      if {[llength $pins] == 4} { dict set found [list $clock $from $to] $pins }
    }
  }
  return $found
}

set tolerance 2.0
set failures {}
set compared 0
set report [latency_report [all_clocks]]
dict for {key figures} $report {
  lassign $key clock from to
  if {$from ne $to || ($from eq "fall" && $clock in $generated)} continue
  lassign $figures low low_pin high high_pin
  foreach side {min max} figure [list $low $high] pin [list $low_pin $high_pin] {
    set measured [dict get $clock_insertion [list $clock $from $side]]
    if {[dict exists $sinks $pin]} {
      incr compared
      if {abs($figure - $measured) > $tolerance} {
        lappend failures [format "%s %s %s: report_clock_latency gives %.1f ps at %s, measured %.1f ps" $clock $from $side $figure $pin $measured]
      }
    } elseif {($side eq "min" && $figure > $measured + $tolerance) || ($side eq "max" && $figure < $measured - $tolerance)} {
      lappend failures [format "%s %s %s: measured %.1f ps lies outside report_clock_latency's %.1f ps at %s" $clock $from $side $measured $figure $pin]
    }
  }
}
if {$compared == 0} { lappend failures "no report_clock_latency figure falls on a sink" }

# ============================================================================
#  Clock tree paths in the model
# ============================================================================
# write_timing_model writes clock tree paths only for a port with one clock,
# over every clock pin that the clock reaches, macros included. The script
# takes its arcs out and writes its own on all three clock ports from the
# insertion above. Where the tool's sinks are the same flip-flops, its arcs
# must agree with the insertion.
proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# Clock tree path values by {pin type edge}, from a library's text
proc tree_paths {text} {
  set found [dict create]
  set pin ""
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} { set type ""; continue }
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} continue
    if {$type ne "" && [regexp {cell_(rise|fall)\(} $line -> edge]} continue
    if {$type ne "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
      dict set found [list $pin $type $edge] $value
    }
  }
  return $found
}

set text [read_text $library]
set written [tree_paths $text]
puts "clock tree paths written by write_timing_model: [lsort -unique [lmap key [dict keys $written] { lindex $key 0 }]]"
dict for {key value} $written {
  lassign $key port side edge
  if {$port ni {clk_wr pclk}} continue
  incr compared
  set measured [dict get $insertion [list $port $edge $side]]
  if {abs($value - $measured) > $tolerance} {
    lappend failures [format "%s %s %s: write_timing_model gives %.1f ps, measured %.1f ps" $port $edge $side $value $measured]
  }
}

# Remove every timing group that holds a clock tree path
set kept {}
set group {}
set depth 0
foreach line [split $text \n] {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {_clock_tree_path;} [join $group \n]]} { lappend kept {*}$group }
    continue
  }
  lappend kept $line
}

# One group for each of min and max at the end of every clock port's pin
set amended {}
set port ""
foreach line $kept {
  if {[regexp {^(\s*)pin\("(clk_ch|clk_wr|pclk)"\) \{} $line -> indent port]} {
    lappend amended $line
    continue
  }
  if {$port ne "" && $line eq "$indent\}"} {
    foreach side {min max} {
      lappend amended "$indent  timing() \{" "$indent    timing_sense : positive_unate;" "$indent    timing_type : ${side}_clock_tree_path;"
      foreach edge {rise fall} {
        lappend amended "$indent    cell_$edge\(scalar\) \{" \
          [format {%s      values("%.5f");} $indent [dict get $insertion [list $port $edge $side]]] "$indent    \}"
      }
      lappend amended "$indent  \}"
    }
    set port ""
  }
  lappend amended $line
}

# ============================================================================
#  Header
# ============================================================================
set clock_lines {}
foreach port {clk_ch clk_wr pclk} {
  lappend clock_lines [format "  %-7s %9.1f %9.1f %9.1f %9.1f" $port \
    [dict get $insertion [list $port rise min]] [dict get $insertion [list $port rise max]] \
    [dict get $insertion [list $port fall min]] [dict get $insertion [list $port fall max]]]
}
set header [list "/*" \
  " ceanothus_det_$view.lib : timing model of the top, $mode mode, $corner_tag" \
  "" \
  " Generated by make handoff (flow/scripts/handoff/top_liberty.tcl) with" \
  " write_timing_model, in a session of its own. It was read from the routed" \
  " top ([file tail $::env(HANDOFF_TOP_DB)]) with its extracted SPEF, the kit's $corner_tag views," \
  " the engine's model [file tail $engine_lib], the register file's model" \
  " [file tail $register_file_lib] and [file tail $sdc], with no driving cell" \
  " on the clock ports. Its arcs carry no OCV derate." \
  "" \
  " The register-file banks (fakeregfile_128x64) have a typical view only. Every" \
  " arc through a bank rests on that typical model, whatever the corner of" \
  " this view, so those arcs are estimates." \
  "" \
  " The clock tree paths on clk_ch, clk_wr and pclk were written by the" \
  " script, not by write_timing_model, which leaves out a port with several" \
  " clocks. Each is the earliest (min) or latest (max) arrival at the top's" \
  " flip-flops from an ideal edge at the port, in ps, measured in the same" \
  " session. The clock pins of the engines and banks are not counted, nor in" \
  " the functional mode the divider flops. A divided clock's flip-flops count" \
  " for the rising edge only. The engines' flip-flops are in the insertion" \
  " report (ceanothus_det_insertion_$corner.txt)." \
  "" \
  "  port      rise min  rise max  fall min  fall max" \
  {*}$clock_lines \
  "*/" ""]

set stream [open $library w]
puts -nonewline $stream [join [concat $header $amended] \n]
close $stream

# ============================================================================
#  Insertion and arc checks
# ============================================================================
# The clock tree paths read back from the file must be the insertion above.
set final [tree_paths [read_text $library]]
foreach port {clk_ch clk_wr pclk} {
  foreach edge {rise fall} {
    foreach side {min max} {
      set key [list $port $side $edge]
      set measured [dict get $insertion [list $port $edge $side]]
      if {![dict exists $final $key]} {
        lappend failures "$port ${side}_clock_tree_path cell_$edge is missing"
      } elseif {abs([dict get $final $key] - $measured) > $tolerance} {
        lappend failures [format "%s %s cell_%s is %s ps in the file, measured %.1f ps" $port $side $edge [dict get $final $key] $measured]
      }
    }
  }
}
if {[llength $failures]} {
  error "top_liberty: [file tail $library] insertion, tolerance $tolerance ps:\n[join $failures \n]"
}
puts "[file tail $library]: insertion on clk_ch, clk_wr and pclk agrees with $compared figures of report_clock_latency and write_timing_model"

# Every port but the clocks and the test controls, which both modes hold,
# has an arc to one of the clock ports.
set arcs [dict create]
foreach line [split [read_text $library] \n] {
  if {[regexp {^\s*pin\("([^"\[]+)} $line -> port]} continue
  if {[regexp {^\s*timing\(\)} $line]} { set related ""; continue }
  if {[regexp {related_pin : "(\w+)"} $line -> related]} continue
  if {[regexp {timing_type : (\w+)} $line -> type] && $related in {clk_ch clk_wr pclk}} {
    dict lappend arcs $port $type
  }
}
set missing {}
foreach port [get_ports -filter "direction == input || direction == output" *] {
  set name [get_name $port]
  regsub {\[.*} $name {} name
  if {$name in {clk_ch clk_wr pclk test_mode scan_en}} continue
  set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set needed [dict get {input setup_rising output rising_edge} [get_property $port direction]]
  if {$needed ni $types} { lappend missing "$name $needed" }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  error "top_liberty: [file tail $library] lacks arcs to a clock port:\n[join $missing \n]"
}
puts "[file tail $library]: arcs to the clock ports on [dict size $arcs] ports"
