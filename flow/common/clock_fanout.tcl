# CLOCK BUFFER FANOUT
# The tree builder can hang more loads on one of its buffers than Liberty's fanout limit of 8 allows: on the chip
# of make signoff run 3 the root buffer of one gated subtree (u_evt_merge/g_lane[0].lane_clock) drove its 16 leaf
# buffers directly, where the three other lanes' subtrees had a level of four buffers between. Sign-off's fanout
# check failed on that pin alone.
#
# split_clock_fanout clones each such buffer, so that the tree keeps its depth: the loads are sorted along the
# axis on which they spread most and cut into runs of at most max_loads, and each run after the first gets a
# copy of the buffer at the run's centroid, on the same input net and with a net of its own. Legalization
# follows in the flow's detailed placement. It returns the number of buffers added.
proc split_clock_fanout { max_loads } {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if { $output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    set count [llength $loads]
    if { $count <= $max_loads || [llength [$net getBTerms]] > 0 } {
      continue
    }

    # Sort along the wider spread
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
      lappend keyed [list [expr { $span_x >= $span_y ? $x : $y }] $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]

    # Runs of near-equal size
    set runs [expr { ($count + $max_loads - 1) / $max_loads }]
    set size [expr { ($count + $runs - 1) / $runs }]
    set input_net [$input getNet]
    set master [$inst getMaster]
    for { set run 1 } { $run < $runs } { incr run } {
      set members [lrange $keyed [expr { $run * $size }] [expr { ($run + 1) * $size - 1 }]]
      if { [llength $members] == 0 } {
        continue
      }
      set name [$inst getName]_split$run
      set clone [odb::dbInst_create $block $master $name]
      set clone_net [odb::dbNet_create $block [$net getName]_split$run]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input_net
      [$clone findITerm X] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member key x y iterm
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $members]
      $clone setLocation [expr { $sum_x / $n }] [expr { $sum_y / $n }]
      $clone setPlacementStatus PLACED
      incr added
    }
    puts "clock fanout: [$inst getName] drove $count loads, now [expr { $runs }] buffers of at most $size"
  }
  return $added
}

# CLOCK BUFFER SLEW
# The tree builder takes no slew limit, so a buffer of the tree can drive scattered sinks over a long wire. On the
# chip of make signoff run 7 clkbuf_5_27_0_clk_core_tap_reg1, a buf_8 of the H-tree, drove four flops 632 um apart
# over 769 um of routed wire, 109.2 ps at sign-off's typical corner and 125.7 ps by the tree stage's own slow
# estimate; release 1.1's 142.4 ps was at the same pin.
#
# raise_clock_drivers swaps each clkbuf_* buffer whose register or gate clock pins read a slew above target for a
# buf_16 on the same site, and returns the names of the pins that stay above it after the parasitics are
# estimated again.
proc clock_pins_over { target } {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [$inst getName]/X]]
    if { $net eq "" } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] eq "CLK" && [get_property $pin slew_max] > $target } {
        dict lappend over [$inst getName] [get_full_name $pin]
      }
    }
  }
  return $over
}

proc raise_clock_drivers { target } {
  set block [ord::get_db_block]
  set strongest [[ord::get_db] findMaster sg13g2_buf_16]
  set swapped 0
  dict for {name pins} [clock_pins_over $target] {
    set inst [$block findInst $name]
    if { [$inst getMaster] ne $strongest } {
      $inst swapMaster $strongest
      incr swapped
    }
  }
  estimate_parasitics -placement
  utl::info CHIP 21 "clock buffers raised to buf_16 for a clock slew of [format %.3f $target] ns: $swapped"
  set left {}
  dict for {name pins} [clock_pins_over $target] {
    lappend left {*}$pins
  }
  return $left
}
