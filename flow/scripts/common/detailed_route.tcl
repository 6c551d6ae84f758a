# ---------------------------------------------------------------------------
# detailed_route.tcl : repair routing with a retry on pin access
# ---------------------------------------------------------------------------

# detailed_route can stop with DRT-1231 on a pin without an access point,
# on a net that the round did not touch (the top's clean rebuild, on an SE
# pin beside new hold buffers, and the engine's rebuild of run 14). That
# net's wires are then destroyed too and the round routes again, at most
# twice. The error's Tcl message holds only its number, so the router's
# output is copied to a file and the pin read from there.
proc route_with_retry {block output drc} {
  set attempts 0
  set command [list detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1]
  while {[catch {tee -file $output $command} message]} {
    incr attempts
    set stream [open $output]
    set text [read $stream]
    close $stream
    if {$attempts > 2 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "detailed_route failed: $message"
    }
    # The database keeps the backslashes of escaped names, the error may not.
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "detailed_route failed on $pin, whose instance is not in the block" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "detailed_route failed on $pin, which has no net" }
    set net [$iterm getNet]
    puts "route: $pin has no access point, route [$net getName] again (attempt $attempts)"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
  }
}
