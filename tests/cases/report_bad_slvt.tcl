# ============================================================================
# report_bad_slvt.tcl : database with every cell moved to SLVT
# ============================================================================

read_db $::env(DATABASE)
set db    [ord::get_db]
set moved 0

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr moved
  }
}

puts "Cells moved to SLVT: $moved"
write_db $::env(BAD_DATABASE)
