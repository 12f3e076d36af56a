# ============================================================================
# regroup.tcl  New cells join the fence they stand in
# ============================================================================

# Buffers from global placement and repair belong to no group, and a fence
# is closed to them, so detailed placement would push those that stand in
# one out to the free rows. Each joins the fence that holds it instead.

set block  [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [$inst isBlock] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x   [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y   [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if { $x > [$boundary xMin] && $x < [$boundary xMax] && \
           $y > [$boundary yMin] && $y < [$boundary yMax] } {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
}
utl::report "Regroup: $joined new cells joined the fence they stand in"
