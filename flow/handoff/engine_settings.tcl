# ---------------------------------------------------------------------------
# engine_settings.tcl : engine settings for hand-off view sessions
# ---------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. det_engine settings.tcl]

# A hand-off session runs beside other work, so it takes four threads.
set engine_threads 4
