set row [lindex [$block getRows] 100]
set box [$row getBBox]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    if { $y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] } {
      odb::dbInst_destroy $inst
    }
  }
}
