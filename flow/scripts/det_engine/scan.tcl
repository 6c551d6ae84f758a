# ---------------------------------------------------------------------------
# scan.tcl : engine flops swapped to scan flops, scan enable
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set build $::env(ENGINE_BUILD)

read_db $build/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
#  Scan flops
# ============================================================================
# OpenROAD's scan_replace crashes on ASAP7, and odb's swapMaster refuses a
# master with more pins, so each flop is rebuilt as its scan twin under the
# same name. SDFH and SDFL keep the QN output of DFFHQN and DFFLQN, so the
# functional logic is unchanged. The chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} continue
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master_name -> edge size]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}${size}]
  if {$scan_master eq "NULL"} { error "scan: no SDF${edge}${size} for [$inst getName]" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

write_db $build/scan.odb
