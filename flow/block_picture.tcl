# Block overview picture

puts "block picture: reading [file tail $::env(DEF_IN)]"
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

set db [ord::get_db]
set block [ord::get_db_block]

# Copy each partition's macros into the picture at their places in the
# block. The partitions' abstracts hide their contents, so the macros are
# added as instances of this session alone; no file is written from it.
proc partition_macros { def } {
  set macros {}
  set handle [open $def]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*- (\S+) (fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> name master x y orient] } {
      lappend macros [list $name $master $x $y $orient]
    } elseif { [string match "END COMPONENTS*" $line] } {
      break
    }
  }
  close $handle
  return $macros
}

set added 0
foreach {master def} $::env(PARTITION_DEFS) {
  set macros [partition_macros $def]
  if { [llength $macros] == 0 } {
    error "block picture: $def places no macro"
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach macro $macros {
      lassign $macro name macro_master x y orient
      set copy [odb::dbInst_create $block [$db findMaster $macro_master] "[$inst getName]/$name"]
      $copy setOrient [dict get {N R0 FN MY S R180 FS MX} $orient]
      $copy setLocation [expr { $origin_x + $x }] [expr { $origin_y + $y }]
      $copy setPlacementStatus FIRM
      incr added
    }
  }
}
puts "block picture: $added partition macros drawn"

# Hide every layer, so that neither routing nor the supply mesh covers the
# cells, and the filler, tap and decap cells
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Colour the top's cells by the unit that they belong to
set groups {
  0 {u_ingress* u_departure* u_return*}
  1 {u_regs* u_apb* u_reset*}
  2 {u_event_bus* g_spine*}
  4 {*/*u_macro}
}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    puts "block picture: group $group $pattern [select -type Inst -name $pattern -highlight $group]"
  }
}

# Colour the repair, hold and clock buffers, which belong to no unit
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(u_|g_spine)|/} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  gui::highlight_inst $name 6
  incr buffers
}
puts "block picture: group 6 $buffers buffers"

# Name the partitions and the east strip
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_right [expr { [$die xMax] / $dbu }]
set die_top [expr { [$die yMax] / $dbu }]
set names {u_bank0 "bank 0" u_bank1 "bank 1" u_bank2 "bank 2" u_bank3 "bank 3" u_decision "decision unit"}
set partition_right 0
foreach {inst_name text} $names {
  set box [[$block findInst $inst_name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { [$box yMax] / $dbu - 6 }]
  add_label -position [list $x $y] -anchor center -color black -size 14 $text
  set partition_right [expr { max($partition_right, [$box xMax] / $dbu) }]
}
if { $die_right - $partition_right > 10 } {
  add_label -position [list [expr { ($partition_right + $die_right) / 2 }] [expr { $die_top / 2 }]] \
    -anchor center -color white -size 14 "east strip"
}

# Add a key under the die, spaced by the text's width at this scale. Its
# colours are those that the viewer gives highlight groups 0, 1, 2, 6 and 4.
set key {
  #00ff00 "ingress, departure, return"
  #ffff00 "registers, APB, resets"
  #00ffff "event bus, spine"
  #c040c0 "repair, hold and clock buffers"
  #e58e92 "SRAM macros"
}
set microns_per_pixel $::env(IMAGE_RESOLUTION)
set x 2
set y -7
foreach {color text} $key {
  set width [expr { (9 * [string length $text] + 24) * $microns_per_pixel }]
  if { $x + $width > $die_right } {
    set x 2
    set y [expr { $y - 8 }]
  }
  add_label -position [list $x $y] -anchor "left center" -color $color -size 12 $text
  set x [expr { $x + $width }]
}

# Save the whole die and the key at the scale asked for
save_image -area [list 0 [expr { $y - 5 }] $die_right $die_top] -resolution $microns_per_pixel $::env(IMAGE_OUT)

# Note the generator in the picture's own text field, after its header
set handle [open $::env(IMAGE_OUT) rb]
set image [read $handle]
close $handle
set text "Comment\0Generated by flow/block_picture.tcl (make picture) from $::env(IMAGE_SOURCE)"
set chunk [binary format I [string length $text]]tEXt$text[binary format I [zlib crc32 tEXt$text]]
set handle [open $::env(IMAGE_OUT) wb]
puts -nonewline $handle [string range $image 0 32]$chunk[string range $image 33 end]
close $handle
puts "block picture: wrote $::env(IMAGE_OUT)"
