# Layout without decaps for the decap report

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Remove every decap
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_decap_8 sg13g2_decap_4}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed decaps"
write_db $::env(BAD_DB)
puts "Wrote $::env(BAD_DB)"
