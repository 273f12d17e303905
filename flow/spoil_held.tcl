# A copy of a routed database with one signal net's wire removed, for the
# held routing's own test: its last step must refuse it (FLW-1076).

read_db $::env(AOA_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "Spoiled: wire of [$net getName] removed"
    break
  }
}
write_db $::env(AOA_BAD_ODB)
