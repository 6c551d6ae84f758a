# ---------------------------------------------------------------------------
# global_route.tcl : end of an incremental global route
# ---------------------------------------------------------------------------

# The incremental router can stop with an edge usage of 65535 after a large
# repair (GRT-0229 or GRT-0228, an unsigned count that has wrapped below
# zero; engine grt stage at commit e6278bd). The stage then routes every net
# again from the repaired placement, which takes some seconds, and says so
# in its log. Any other error stops the stage.
proc end_incremental_route {args} {
  if {![catch {global_route -end_incremental {*}$args} message]} return
  if {![regexp {GRT-022[89]} $message]} { error $message }
  puts "global route: the incremental route stopped ($message); every net is routed again"
  global_route {*}$args
}
