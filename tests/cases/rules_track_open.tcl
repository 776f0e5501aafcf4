# Database with the obstruction of one reserved Metal5 track removed
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    puts "removing the reserved-track obstruction at y = [$box yMin]"
    odb::dbObstruction_destroy $obstruction
    break
  }
}
write_db $::env(CASE_OUT)
