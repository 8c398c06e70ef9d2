# A row of ten sites along the first macro's top edge, inside its halo.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site [$row getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
odb::dbRow_create $block halo_fault $site [$box xMin] [$box yMax] R0 HORIZONTAL 10 [$site getWidth]
write_db $::env(FAULT_OUT)
