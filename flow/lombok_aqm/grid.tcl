# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]

# Place the M7 straps on the tracks that the configuration gives them in
# each M7 period, clear of the reserved ones, and the M9 straps above. The
# offsets count from the core's edge to each strap's centre.
set track_pitch 0.064
set track_origin 0.016
set period [expr { $::env(M7_PERIOD_TRACKS) * $track_pitch }]
set m7_width $::env(TOP_M7_STRAP_WIDTH_UM)
set m9_width $::env(TOP_M9_STRAP_WIDTH_UM)
set m9_vdd_centre $::env(TOP_M9_VDD_CENTRE_UM)

# The top's cells: rails on M1 and M2 and straps on M5 and M6, as in the
# partitions. The partitions' obstructions cut these straps at their edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole block: three VDD and three VSS straps, each narrower
# than the kit's widest of 0.64 um, in the free part of every 12.288 um
# period, kept 0.5 um or more from every partition edge,
# where a via to the top's M6 would come too near the partition. Sign-off
# draws each partition's whole current from its M6 pins on the
# partition's centre line, so a strap of either net stands within about
# 1 um of the centre lines that the free tracks allow; with one strap of
# each a period the drop there was twice the top's share.
foreach {net track} $::env(TOP_M7_STRAP_TRACKS) {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $period -nets $net \
    -offset [expr { $track_origin + $track * $track_pitch - $core_x }]
}

# M8 and M9 mesh, which carry no signal: M8 pairs every 5.4 um, and M9
# straps of 2 um, the kit's widest, VDD and VSS in turn four to a period,
# so that the bumps' current spreads with little drop
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch [expr { $period / 2 }] -starts_with POWER \
  -offset [expr { $m9_vdd_centre - $core_x }] -spacing [expr { $period / 4 - $m9_width }]

# Vias. Arrays between M6 and M7 and between M8 and M9 need wider cut
# pitches than pdngen's default, which break the kit's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells {aqm_bank aqm_decision} \
  -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
