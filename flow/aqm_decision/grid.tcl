# Decision unit power grid

source [file join [file dirname [info script]] .. partition_grid.tcl]

# Strap each lane's west end
# Rows that start east of a lane gap have no strap west of them, so their rails were fed from the
# east alone, up to 4.4 um away, and a clock buffer at such a row end dropped 0.50% of VDD. Each
# lane start gets a strap pair of its own, 0.3 um inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set starts {}
foreach row [$block getRows] {
  set x [[$row getBBox] xMin]
  if { $x > $core_left && [lsearch -exact $starts $x] < 0 } {
    lappend starts $x
  }
}
foreach x [lsort -integer $starts] {
  set offset [expr { ($x - $core_left) / double($dbu) + 0.3 }]
  puts "decision grid: strap pair at [format %.3f [expr { $x / double($dbu) + 0.3 }]] um for the rows that start at [format %.3f [expr { $x / double($dbu) }]] um"
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1 \
    -starts_with POWER
}
if { [llength $starts] != 3 } {
  error "decision grid: expected rows to start after 3 lane gaps, found [llength $starts]"
}
