# ---------------------------------------------------------------------------
# pdn.tcl : engine power grid, M6 straps as supply pins
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set build $::env(ENGINE_BUILD)

read_db $build/scan.odb
set block [ord::get_db_block]

# ============================================================================
#  Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
#  Grid
# ============================================================================
# Rails on M1 and M2 follow the rows, M5 straps feed them, and the M6 straps
# are the supply pins that the top's M7 grid lands on.
define_pdn_grid -name engine -voltage_domains CORE -pins $engine_supply_layer
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch $engine_strap_pitch -offset 0.300
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch $engine_strap_pitch -offset 0.513
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
pdngen

# ============================================================================
#  Supply check
# ============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected} { error "pdn: $unconnected supply pins are unconnected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
