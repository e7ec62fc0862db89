# Scan flops
# Every flop becomes its scan equivalent ahead of the power grid, because
# scan_replace crashes on IHP once the grid exists. The scan enable is wired
# now so that placement sees its load; the chains are stitched by location
# after global placement (scan_stitch.tcl).

scan_replace

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 921 "The scan_en port has no net"
}

set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en
    incr flops
  }
}
utl::info FLW 922 "$flops scan flops enabled from scan_en"
