# ---------------------------------------------------------------------------
# timing.tcl : top timing report after placement, slow corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $top_build/4_place.odb
read_sdc $top_sdc
top_wire_rc
estimate_parasitics -placement

# Clocks are ideal until the tree is built, so hold is only indicative here.
set report $top_build/reports/4_place_timing.rpt
sta::redirect_file_begin $report

puts "Summary at SS, 0.63 V, 100 C, placement parasitics, ideal clocks"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# ============================================================================
#  Worst paths by clock
# ============================================================================
foreach clock {clk_ch clk_d2 clk_d4 clk_wr pclk} {
  puts "\n==== $clock: worst setup path"
  report_checks -path_delay max -to [get_clocks $clock] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# ============================================================================
#  Electrical checks and cells
# ============================================================================
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "Instances: [llength [get_cells *]]"

sta::redirect_file_end

puts [exec grep -E {^(wns|tns|worst slack)} $report]
