# ---------------------------------------------------------------------------
# clock_drivers.tcl : no driving cell on the top's clock ports
# ---------------------------------------------------------------------------

# Hand-off timing counts from an ideal edge at each clock port, because
# write_timing_model adds a port driver's delay to every arc. The
# constraints put a driving cell on every input, so in a hand-off session
# set_driving_cell passes over the ports that carry a clock, which both
# modes create first.
rename set_driving_cell constraints_set_driving_cell
set ::undriven_clock_ports {}

proc set_driving_cell {args} {
  set ports [lindex $args end]
  set unclocked [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set clock_ports [lmap port [all_inputs] {
    expr {[get_full_name $port] in $unclocked ? [continue] : [get_full_name $port]}
  }]
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] in $clock_ports} {
      lappend ::undriven_clock_ports [get_full_name $port]
    } else {
      lappend kept $port
    }
  }
  uplevel 1 [list constraints_set_driving_cell {*}[lrange $args 0 end-1] $kept]
}

# After the constraints are read, exactly the three clock ports must have
# been passed over.
proc check_undriven_clock_ports {} {
  set undriven [lsort -unique $::undriven_clock_ports]
  if {$undriven ne {clk_ch clk_wr pclk}} {
    error "clock_drivers: driving cell left off {$undriven}, expected {clk_ch clk_wr pclk}"
  }
}
