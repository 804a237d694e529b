set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_PINS)

if {[catch {

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[",\s]} $field]} { set field "\"[string map {\" \"\"} $field]\"" }
    lappend quoted $field
  }
  return [join $quoted ,]
}

# The die edge nearest to a box, which must not tie with another
proc edge_of {box} {
  global die
  set gaps [list \
    W [expr {[$box xMin] - [$die xMin]}] \
    E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] \
    N [expr {[$die yMax] - [$box yMax]}]]
  set sorted [lsort -stride 2 -index 1 -integer $gaps]
  if {[lindex $sorted 1] == [lindex $sorted 3]} { error "[$box xMin] [$box yMin] lies as near to edge [lindex $sorted 0] as to [lindex $sorted 2]" }
  return [lindex $sorted 0]
}

# Place along the edge, counted from the south on W and E and from the west on N and S
proc along {edge x y} {
  return [expr {$edge in {W E} ? $y : $x}]
}

proc write_rows {path header rows} {
  set file [open $path w]
  puts $file [csv_line $header]
  foreach edge {N E S W} {
    set index 0
    foreach row [lsort -index 1 -real $rows] {
      if {[lindex $row 0] ne $edge} continue
      puts $file [csv_line [concat $edge [incr index] [expr {$edge in {W E} ? "south" : "west"}] [lrange $row 2 end]]]
    }
  }
  close $file
}

# MACROS AND PADS
# The GDS check compares these counts with the instances in the layout.
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} { dict incr used [$master getName] }
}
set file [open $::env(HANDOFF_MACROS) w]
dict for {name count} $used { puts $file "$name $count" }
close $file

# LANE PINS
# Supply pins are grid stripes over the whole block, so they have no edge and stay out of the pin order.
if {$level eq "lane"} {
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pin $name has [llength $bpins] shapes" }
    set box [[lindex $bpins 0] getBBox]
    set layers [lsort -unique [lmap shape [[lindex $bpins 0] getBoxes] { [$shape getTechLayer] getName }]]
    if {[llength $layers] != 1} { error "pin $name lies on [join $layers {, }]" }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edge [edge_of $box]
    lappend rows [list $edge [along $edge $x $y] $name [string tolower [$bterm getIoType]] $layers [um $x] [um $y]]
  }
  write_rows $out {edge index counted_from pin direction layer x_um y_um} $rows
  puts "HANDOFF PINS [llength $rows]"
}

# CHIP PADS
# A signal pad reaches its port through the net on its pad pin. A supply pad has no signal pin, so its port is the
# one with a shape on the bond pad, which abuts the pad cell on its die side. Both ways are taken and must agree.
# The bond pad of some supply pads is one shape of the port's grid pin, so every shape of every pin is searched.
if {$level eq "chip"} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend shapes [list [$bterm getName] $shape] }
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edge [edge_of $box]
    set by_net {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] { lappend by_net [$bterm getName] }
    }
    set by_shape {}
    set bond {}
    foreach candidate $shapes {
      lassign $candidate port shape
      switch $edge {
        W { set outside [expr {[$shape xMax] == [$box xMin]}] }
        E { set outside [expr {[$shape xMin] == [$box xMax]}] }
        S { set outside [expr {[$shape yMax] == [$box yMin]}] }
        N { set outside [expr {[$shape yMin] == [$box yMax]}] }
      }
      if {$edge in {W E}} {
        set beside [expr {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]}]
      } else {
        set beside [expr {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]}]
      }
      if {!$outside || !$beside} continue
      lappend by_shape $port
      set bond $shape
    }
    if {[llength $by_shape] != 1} { error "pad $name has [llength $by_shape] port shapes on its die side: $by_shape" }
    if {[$master getType] ne "PAD_POWER" && $by_net ne $by_shape} { error "pad $name drives [join $by_net {, }] and its bond pad is a pin of $by_shape" }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend rows [list $edge [along $edge $x $y] $name [$master getName] [$master getType] [lindex $by_shape 0] \
      [um $x] [um $y] [um [expr {([$bond xMin] + [$bond xMax]) / 2.0}]] [um [expr {([$bond yMin] + [$bond yMax]) / 2.0}]]]
  }
  write_rows $out {edge index counted_from instance master type signal x_um y_um bond_x_um bond_y_um} $rows
  puts "HANDOFF PADS [llength $rows]"
}

} message]} {
  puts "Error: $message"
  exit 1
}
puts "HANDOFF DONE"
