# Top hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model of this session's one corner. The hand-off's
# model is made from it by raising the arcs that leave out a path.
set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner $::env(MODEL_DIR)/${name}_$corner.lib
puts "top views: $name timing model at the $corner corner, as written, in $::env(MODEL_DIR)"

# Write the abstract in the slow corner's session, with every used layer
# blocked, then open the reserved third of each M7 period again. The
# blockage keeps to the block's own tracks, so a wire on the next reserved
# track keeps its spacing to it.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M7]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set half_width [expr { [$layer getWidth] / 2 }]
  set die [$block getDieArea]
  set period $::env(M7_PERIOD_TRACKS)
  set first_free [expr { $::env(M7_RESERVED_FIRST) + $::env(M7_RESERVED_TRACKS) }]
  set rects {}
  for { set start 0 } { $start < $count } { incr start $period } {
    set low [expr { $start + $first_free }]
    set high [expr { min($start + $period, $count) - 1 }]
    if { $low > $high } {
      continue
    }
    set left [expr { max($origin + $low * $step - $half_width, [$die xMin]) }]
    set right [expr { min($origin + $high * $step + $half_width, [$die xMax]) }]
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr { $left / double($dbu) }] \
      [expr { [$die yMin] / double($dbu) }] [expr { $right / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  }

  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set channel [open $lef.full]
  set text [read $channel]
  close $channel
  set pattern {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+}
  if { ![regexp $pattern $text] } {
    error "top views: no M7 blockage in the abstract to open"
  }
  regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} [join $rects \n]]\n" text
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.full
  puts "top views: abstract with [llength $rects] M7 blockages between the reserved bands"
}
