read_db $::env(LANE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# ANTENNA AREAS
# OpenROAD's abstract carries no antenna values, so the chip's antenna check would not see the lane's gates behind
# a pin. Each pin gets the gate and diffusion areas of the cell pins on its net, from the cells' LEF views, where a
# pin that lists several layers has one area. The areas stand on the pin's own layer, where the chip joins it.
set lef_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend lef_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
set gate_area [dict create]
set diff_area [dict create]
foreach file $lef_files {
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^MACRO\s+(\S+)} $line -> cell] } {
      continue
    }
    if { [regexp {^\s+PIN\s+(\S+)} $line -> pin] } {
      continue
    }
    foreach {keyword areas} {ANTENNAGATEAREA gate_area ANTENNADIFFAREA diff_area} {
      if { [regexp "$keyword\\s+(\[0-9.\]+)" $line -> area] } {
        dict set $areas $cell/$pin [expr { max($area, [dict exists [set $areas] $cell/$pin] ? [dict get [set $areas] $cell/$pin] : 0.0) }]
      }
    }
  }
  close $channel
}

# OBSTRUCTIONS
# The whole lane is blocked on every layer that it uses, except a pocket of one spacing around each pin, so that
# the chip reaches the pins and routes nothing over the lane below TopMetal2. Rectangles come from vertical slabs
# between the pockets' edges.
proc obstruction { left bottom right top pockets } {
  set edges [list $left $right]
  foreach pocket $pockets {
    lassign $pocket x1 y1 x2 y2
    lappend edges [expr { max($left, min($right, $x1)) }] [expr { max($left, min($right, $x2)) }]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set covered {}
    foreach pocket $pockets {
      lassign $pocket px1 py1 px2 py2
      if { $px1 < $x2 && $px2 > $x1 } {
        lappend covered [list $py1 $py2]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if { $y1 > $y } {
        lappend rects [list $x1 $y $x2 $y1]
      }
      set y [expr { max($y, $y2) }]
    }
    if { $y < $top } {
      lappend rects [list $x1 $y $x2 $top]
    }
  }
  return $rects
}

# PINS
set pins {}
set pockets [dict create]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  set kind [$bterm getSigType]
  set shapes {}
  set pin_layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pin_layer [$layer getName]
      set spacing [$layer getSpacing]
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pockets [$layer getName] [list [expr { [$box xMin] - $spacing }] [expr { [$box yMin] - $spacing }] \
        [expr { [$box xMax] + $spacing }] [expr { [$box yMax] + $spacing }]]
    }
  }

  set lines [list "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $kind ;"]
  if { $kind eq "SIGNAL" } {
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if { [dict exists $gate_area $key] && [$iterm isInputSignal] } {
        set gate [expr { $gate + [dict get $gate_area $key] }]
      }
      if { [dict exists $diff_area $key] } {
        set diff [expr { $diff + [dict get $diff_area $key] }]
      }
    }
    if { $diff > 0 } {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
    }
    if { $gate > 0 } {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    }
  }
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer x1 y1 x2 y2
    lappend lines "    PORT" "      LAYER $layer ;" "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;" "    END"
  }
  lappend lines "  END $name"
  lappend pins [join $lines \n]
}

set obstructions {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer_pockets [expr { [dict exists $pockets $layer] ? [dict get $pockets $layer] : {} }]
  lappend obstructions "    LAYER $layer ;"
  foreach rect [obstruction [$die xMin] [$die yMin] [$die xMax] [$die yMax] $layer_pockets] {
    lassign $rect x1 y1 x2 y2
    lappend obstructions "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
  }
}

# LEF
set lef [open $::env(LANE_LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO dpp_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dpp_lane 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"
puts $lef [join $pins \n]
puts $lef "  OBS\n[join $obstructions \n]\n  END\nEND dpp_lane\n\nEND LIBRARY"
close $lef
utl::info FLW 905 "Abstract of [llength $pins] pins and [expr { [llength $obstructions] - 6 }] obstructions in $::env(LANE_LEF)."
