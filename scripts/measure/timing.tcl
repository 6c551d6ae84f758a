# ---------------------------------------------------------------------------
# timing.tcl : slack and clock arrivals of one mode and corner
# ---------------------------------------------------------------------------

set scope         $::env(MEASURE_SCOPE)
set mode          $::env(MEASURE_MODE)
set corner        $::env(MEASURE_CORNER)
set facts_file    $::env(MEASURE_FACTS)
set work          $::env(MEASURE_WORK)
set engine_out    $::env(MEASURE_ENGINE_OUT)
set engine_module $::env(MEASURE_ENGINE_MODULE)
set sdc_file      $::env(MEASURE_SDC)
set tree          $::env(MEASURE_TREE)
if {$scope ni {flat engine}} { error "scope $scope is neither flat nor engine" }
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }

file mkdir [file dirname $facts_file] $work
set facts [open $facts_file.partial w]
proc emit {args} { puts $::facts [join $args \t] }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
emit session $scope $mode $corner

# ============================================================================
#  Inputs
# ============================================================================
# Each level's netlist and parasitics come from its sign-off run folder, or
# from a folder laid out alike by stage_views.tcl.
proc level_files {label out corner} {
  set netlist $out/layout/final.v
  if {![file exists $netlist]} { error "$label: netlist $netlist does not exist" }
  set spef [lsearch -all -inline -nocase -glob [glob -nocomplain -directory $out/parasitics *.spef] */$corner.spef]
  if {[llength $spef] != 1} { error "$label: found [llength $spef] parasitics files for corner $corner in $out/parasitics" }
  foreach {kind file} [list netlist $netlist parasitics [lindex $spef 0]] {
    emit input $label $kind $file [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
  }
  if {[file exists $out/source.txt]} {
    set stream [open $out/source.txt]
    emit source $label [string trim [read $stream]]
    close $stream
  }
  return [list $netlist [lindex $spef 0]]
}

lassign [level_files engine $engine_out $corner] engine_netlist engine_spef
if {$scope eq "flat"} {
  set top_module $::env(MEASURE_TOP_MODULE)
  lassign [level_files top $::env(MEASURE_TOP_OUT) $corner] top_netlist top_spef
}
if {![file exists $sdc_file]} { error "constraints $sdc_file do not exist" }
emit input constraints sdc $sdc_file [clock format [file mtime $sdc_file] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]

# ============================================================================
#  Libraries
# ============================================================================
# The SIMPLE libraries have timing groups on output ports, which STA
# reports on every read.
suppress_msg 1212
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib

  # In both test modes test_mode holds every clock gate's SE at 1. OpenSTA
  # then takes the gate's conditional fall arc as its only arc, and the
  # gated branches get no rising edge. A run-time copy of each SEQ view drops
  # that arc's condition, so the gated registers stay clocked.
  if {$mode in {shift capture}} {
    set stream [open $sequential]
    set text [read $stream]
    close $stream
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { error "[file tail $sequential]: the clock gate's conditional arc was not found" }
    set sequential $work/[file tail $sequential]
    set stream [open $sequential w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $sequential
}
if {$scope eq "flat"} {
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# ============================================================================
#  Netlists
# ============================================================================
read_verilog $engine_netlist
if {$scope eq "flat"} {
  read_verilog $top_netlist
  link_design $top_module
  set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $engine_module" *] { get_full_name $cell }]]
  set expected $::env(MEASURE_ENGINES)
  emit engines [llength $engines] $expected
  if {[llength $engines] != $expected} { error "the top holds [llength $engines] $engine_module instances, not $expected" }
} else {
  link_design $engine_module
  set engines {}
}

# ============================================================================
#  Parasitics
# ============================================================================
proc read_parasitics {} {
  if {$::scope eq "flat"} {
    read_spef $::top_spef
    foreach engine $::engines { read_spef -path $engine $::engine_spef }
  } else {
    read_spef $::engine_spef
  }
}
read_parasitics

# ============================================================================
#  Constraints
# ============================================================================
# In the flat design every engine divides clk_ch again behind its own test
# mux. The engine copies join the top's clk_d2 and clk_d4 as further source
# pins, since the reset sequence aligns all nine dividers on one edge.
if {$scope eq "flat"} {
  rename create_generated_clock top_create_generated_clock
  proc create_generated_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    if {$name in {clk_d2 clk_d4}} {
      set mux [string map {clk_d u_mux_d} $name]
      set added {}
      foreach engine $::engines {
        set pins [get_pins -quiet $engine/*${mux}?u_mux/Y]
        if {[llength $pins] != 1} { error "$engine: found [llength $pins] test mux outputs for $name" }
        lappend added {*}$pins
      }
      set args [lreplace $args end end [concat [lindex $args end] $added]]
      emit generated $name [llength $added]
    }
    uplevel 1 [list top_create_generated_clock {*}$args]
  }
}

set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# A load set after the first arrival was asked for reaches the reduced nets
# only once the parasitics are read again.
read_parasitics

# ============================================================================
#  Annotation and clocks
# ============================================================================
# A driver whose net reaches no load, such as an unused macro output, has
# nothing to annotate and is listed apart.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
        $annotation -> unannotated whole_list partial partial_list]} {
  error "report_parasitic_annotation could not be read"
}
set loaded 0
set unloaded 0
foreach line [split $whole_list \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "unannotated driver $name is neither a pin nor a port" }
  if {[llength [get_fanout -from $pin -flat -levels 1 -pin_levels 1]] > 1} {
    if {$loaded < 5} { emit unannotated_pin $name }
    incr loaded
  } else {
    incr unloaded
  }
}
if {$loaded + $unloaded != $unannotated} { error "listed [expr {$loaded + $unloaded}] of $unannotated unannotated drivers" }
emit unannotated $loaded
emit unloaded_drivers $unloaded

set listed 0
foreach line [split $partial_list \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$listed < 5} { emit partial_pin $name }
  incr listed
}
if {$listed != $partial} { error "listed $listed of $partial partially annotated drivers" }
emit partially_annotated $partial

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {![llength [get_property $pin clocks]]} {
    if {$unclocked < 5} { emit unclocked_pin [get_full_name $pin] }
    incr unclocked
  }
}
emit unclocked $unclocked

# ============================================================================
#  Slack by capturing clock
# ============================================================================
# The flat scope judges the paths between registers. Its port budgets come
# from the top's constraints, whose reference registers the constraint
# procedures choose near the mean arrival over every register of the
# session; in the flat design that mean takes in the engines' registers,
# about 130 ps earlier than the top's own, so a port path's budget here is
# not the one that the top's sign-off judges. Port paths are listed apart,
# unjudged. Each level's sign-off judges them against its own budgets, and
# the engines' ports through the engine's timing view at the top.
if {$scope eq "flat"} {
  set registers [all_registers -edge_triggered]
  set path_scopes [list slack [list -from $registers -to $registers] \
                        input_slack [list -from [all_inputs]] \
                        output_slack [list -to [all_outputs]]]
} else {
  set path_scopes [list slack {}]
}
foreach {check side} {setup max hold min} {
 foreach {record selection} $path_scopes {
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  set failing [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$selection] {
    set clock [$path_end target_clk]
    set label [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [$path_end slack]
    if {![dict exists $worst $label] || $slack < [dict get $worst $label]} { dict set worst $label $slack }
    dict incr count $label
    dict incr failing $label 0
    if {$slack < 0} {
      dict incr failing $label
      dict set total $label [expr {([dict exists $total $label] ? [dict get $total $label] : 0.0) + $slack}]
    }
  }
  dict for {label slack} $worst {
    set negative [expr {[dict exists $total $label] ? [dict get $total $label] : 0.0}]
    emit $record $check $label [ps $slack] [ps $negative] [dict get $count $label] [dict get $failing $label]
  }
  if {$record eq "slack"} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 {*}$selection \
      > [file rootname $facts_file]_$check.rpt
  }
 }
}

# ============================================================================
#  Clock arrivals
# ============================================================================
# Each register's late arrival of its active edge at this corner, with the
# SDC's derates, counted from the clk_ch port of this scope. Divider flops
# and clock gates belong to the tree and the register-file macros keep their
# own target, so none of them is a sink.
if {$tree} {
  if {[info commands ::clock_arrival::edges] eq ""} { error "the constraints did not load the clock arrival procedures" }

  # One corner is loaded, so each arrival is the only one of its clock.
  proc late_arrivals {vertex edge} {
    set found [dict create]
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      dict set found [lindex $key 0] $time
    }
    return $found
  }

  set port_vertex [lindex [[sta::get_port_pin_error port [get_ports clk_ch]] vertices] 0]
  set port_arrival [dict get [late_arrivals $port_vertex rise] clk_ch]
  emit port_arrival clk_ch [ps $port_arrival]

  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] { dict set registers [get_full_name $cell] $cell }
  set tree_cells [dict create]
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach source [$clock sources] {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        if {[dict exists $registers [get_full_name $cell]]} { dict set tree_cells [get_full_name $cell] 1 }
      }
    }
  }
  emit divider_flops [dict size $tree_cells]

  proc level_of {name} {
    foreach engine $::engines {
      if {[string first $engine/ $name] == 0} { return $engine }
    }
    return [expr {$::scope eq "flat" ? "top" : "engine"}]
  }

  set latency [dict create]
  set level [dict create]
  set data_pin [dict create]
  set sums [dict create]
  set lowest [dict create]
  set highest [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $tree_cells $cell_name]} continue
    if {[string match fakeregfile* [get_property $cell ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    dict set level $name [level_of $name]
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data] == 1} { dict set data_pin $name $data }
    dict for {clock late} [late_arrivals $vertex $edge] {
      set late [expr {$late - $port_arrival}]
      dict set latency $name $clock $late
      set group [list [expr {[dict get $level $name] eq "top" ? "top" : "engine"}] $clock]
      if {![dict exists $lowest $group] || $late < [lindex [dict get $lowest $group] 0]} { dict set lowest $group [list $late $name] }
      if {![dict exists $highest $group] || $late > [lindex [dict get $highest $group] 0]} { dict set highest $group [list $late $name] }
      dict lappend sums $group $late
    }
  }
  dict for {group values} $sums {
    lassign [dict get $lowest $group] low low_pin
    lassign [dict get $highest $group] high high_pin
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    emit latency {*}$group [llength $values] [ps $low] [ps $mean] [ps $high] $low_pin $high_pin
  }

  # An engine register that no clock gate feeds sits on the engine's free
  # clk_ch root. Its pairs with the branch registers are the few crossings
  # from the root to the leaves, and they are listed apart.
  proc gated {vertex edge} {
    set gated 0
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      foreach pin [[$paths next] pins] {
        if {[string match */GCLK [get_full_name $pin]]} { set gated 1 }
      }
    }
    $paths finish
    return $gated
  }

  set root [dict create]
  dict for {name clocks} $latency {
    if {[dict get $level $name] eq "top"} continue
    set vertex [lindex [[get_pins $name] vertices] 0]
    if {![gated $vertex [::clock_arrival::active_edge $vertex]]} { dict set root $name 1 }
  }
  emit root_registers [dict size $root]

  # Exchanging pairs: every register whose clock pin starts a path to a
  # sink's D pin. Skew is the launching register's arrival less the
  # capturing one's, grouped by where the two sit and by their clocks.
  set groups [dict create]
  dict for {capture clocks} $latency {
    if {![dict exists $data_pin $capture]} continue
    set data [dict get $data_pin $capture]
    set capture_level [dict get $level $capture]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      set launch [get_full_name $start]
      if {![dict exists $latency $launch]} continue
      set launch_level [dict get $level $launch]
      if {$launch_level ne $capture_level} {
        set place across
      } elseif {$launch_level eq "top"} {
        set place top
      } elseif {[dict exists $root $launch] || [dict exists $root $capture]} {
        set place root
      } else {
        set place engine
      }
      dict for {capture_clock capture_late} $clocks {
        dict for {launch_clock launch_late} [dict get $latency $launch] {
          set skew [expr {$launch_late - $capture_late}]
          set key [list $place $launch_clock $capture_clock]
          if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $skew $launch $capture $skew $launch $capture]
          }
          lassign [dict get $groups $key] count low low_launch low_capture high high_launch high_capture
          if {$skew < $low} { lassign [list $skew $launch $capture] low low_launch low_capture }
          if {$skew > $high} { lassign [list $skew $launch $capture] high high_launch high_capture }
          dict set groups $key [list [incr count] $low $low_launch $low_capture $high $high_launch $high_capture]
        }
      }
    }
  }
  dict for {key group} $groups {
    lassign $group count low low_launch low_capture high high_launch high_capture
    emit pairs {*}$key $count [ps $low] $low_launch $low_capture [ps $high] $high_launch $high_capture
  }
}

emit end
close $facts
file rename -force $facts_file.partial $facts_file
