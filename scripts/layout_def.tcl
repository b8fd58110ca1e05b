read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# the picture shows the outline, macros, pins and mesh, so the cells are left out of this copy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(DEF_FILE)
