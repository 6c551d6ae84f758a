# ---------------------------------------------------------------------------
# dump_pin_order.tcl : pin rows of a placed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_order.tcl]
read_db $::env(PIN_ORDER_DB)
set stream [open $::env(PIN_ORDER_ROWS) w]
puts $stream [join [pin_order_rows [ord::get_db_block]] \n]
close $stream
