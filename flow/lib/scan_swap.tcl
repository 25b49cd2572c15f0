# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNxN becomes SDFHxN of
# the same flavour in the database. D, CLK and QN keep their nets, SE takes
# scan_en, and SI takes scan_en too until the chains are stitched after
# placement. Synchronizer first stages stay plain, so that no chain ends on
# one.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[string match *first_stage* $name]} {
    continue
  }

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $scan_enable

  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "Scan flops swapped: $swapped"
