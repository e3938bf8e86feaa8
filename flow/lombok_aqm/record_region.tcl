# Record register region

# Keep the register block's record together at the west end of the middle
# channel, beside the multiplexer that fills it from the banks' read data.
# Left free, the placer split it between the channel and the west strip,
# and the record's gated clock tree then spanned both, which put up to
# 190 ps of skew on it and hold padding in front of its inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [$block findInst u_bank0]
set decision [$block findInst u_decision]
set bottom [[$decision getBBox] yMax]
set top [[$bank getBBox] yMin]
set west [[$bank getBBox] xMin]
set east [expr { $west + round($::env(RECORD_REGION_WIDTH_UM) * $dbu) }]

set region [odb::dbRegion_create $block record_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west $bottom $east $top
set group [odb::dbGroup_create $region record_group]

# Find the record's registers by name
set count 0
foreach inst [$block getInsts] {
  if { [string match $::env(RECORD_REGION_CELLS) [$inst getName]] } {
    $group addInst $inst
    incr count
  }
}
if { $count == 0 } {
  error "record region: no cell matches $::env(RECORD_REGION_CELLS)"
}
puts "record region: $count cells in [expr {$west / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$east / double($dbu)}] [expr {$top / double($dbu)}]"
