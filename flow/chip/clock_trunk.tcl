set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# A buffer named after the net that it drives, with a suffix: a net named
# like an instance breaks the SPEF's node names (STA-1652).
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SINKS
# Everything on the pad's net: the lanes' clk_core ports, the SRAM clock
# pins, the clock gates, and the top's registers with the test input of the
# clk_ro mux
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
set root [$pad_pin getNet]
set lanes {}
set srams {}
set gates {}
set registers {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq [$pad_pin getInst]} {
    continue
  } elseif {$master eq "dpp_lane"} {
    lappend lanes $iterm
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict lappend srams [$inst getName] $iterm
  } elseif {[string match sg13g2_slgcp_* $master]} {
    lappend gates [list [lindex [centre [$iterm getBBox]] 1] $iterm]
  } else {
    lappend registers [list [lindex [centre [$iterm getBBox]] 1] $iterm]
  }
}
if {[llength $lanes] != 4 || [dict size $srams] != 4} {
  utl::error CHIP 10 "clk_core reaches [llength $lanes] lanes and [dict size $srams] SRAMs, not 4 and 4"
}

set lane_right 0
foreach iterm $lanes {
  set lane_right [expr {max($lane_right, [[[$iterm getInst] getBBox] xMax])}]
}
set sram_left [$core xMax]
foreach name [dict keys $srams] {
  set sram_left [expr {min($sram_left, [[[$block findInst $name] getBBox] xMin])}]
}

# The tree builder moves the test input of the clk_ro mux like any sink, so
# the mux is released from do-not-touch until the tree stands (cts.tcl).
[sta::sta_to_db_inst [get_cells u_clk_rst/u_ro_clk_mux/u_mux]] setDoNotTouch 0

# TAPS
# One buffer beside each lane port and each SRAM's two clock pins, one for
# each eighth of the registers in height order at their centroid, and one
# for each group of up to eight clock gates in height order at theirs. A
# gate's subtree has a level or two fewer than a register tap's, which the
# gate itself and its tap make up, so the gated flops land near the
# ungated ones before any balancing. Each tap is {name x y sinks}, and
# every tap is a buf_8.
set taps {}
foreach iterm $lanes {
  lassign [centre [$iterm getBBox]] x y
  lappend taps [list clk_core_tap_[[$iterm getInst] getName] [expr {$lane_right + 5 * $dbu}] $y \
    [list $iterm]]
}

set bank 0
foreach name [lsort [dict keys $srams]] {
  set pins [dict get $srams $name]
  set y 0
  foreach iterm $pins {
    incr y [lindex [centre [$iterm getBBox]] 1]
  }
  lappend taps [list clk_core_tap_hist$bank [expr {$sram_left - 8 * $dbu}] [expr {$y / [llength $pins]}] $pins]
  incr bank
}

# Centroid tap for each of some groups of {y iterm} in height order
proc group_taps {prefix items groups} {
  set taps {}
  set items [lsort -integer -index 0 $items]
  set count [llength $items]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $items [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    set sinks {}
    foreach member $members {
      lassign [centre [[lindex $member 1] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      lappend sinks [lindex $member 1]
    }
    lappend taps [list $prefix$group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $sinks]
  }
  return $taps
}

lappend taps {*}[group_taps clk_core_tap_reg $registers 8]
if {$gates ne {}} {
  lappend taps {*}[group_taps clk_core_tap_gate $gates [expr {([llength $gates] + 7) / 8}]]
}

# TRUNK
# From the pad along the top column to the die's mid-height, with a buffer
# every 250 um or less. The last one is the split.
set spacing [expr {250 * $dbu}]
set trunk_x [expr {($lane_right + $sram_left) / 2}]
set trunk_top [expr {[$core yMax] - 20 * $dbu}]
set trunk_stages [expr {int(ceil(double($trunk_top - $die_middle) / $spacing))}]
set net $root
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set y [expr {$trunk_top - $stage * ($trunk_top - $die_middle) / $trunk_stages}]
  set net [clock_buffer clk_core_trunk_$stage sg13g2_buf_16 $trunk_x $y $net]
}
set split $net

# BRANCHES
# North and south of the split, a spine buffer every 250 um or less up to
# the farthest tap, and each tap driven from the spine buffer nearest to it.
# The north spine stands 15 um east of the trunk that it runs beside.
# The balancing after the tree finds each sink's tap in ::clock_sinks
set ::clock_sinks {}
set clock_nets {}
foreach branch {north south} {
  set sign [expr {$branch eq "north" ? 1 : -1}]
  set branch_taps {}
  set reach 0
  foreach tap $taps {
    set offset [expr {$sign * ([lindex $tap 2] - $die_middle)}]
    if {$offset >= 0} {
      lappend branch_taps $tap
      set reach [expr {max($reach, $offset)}]
    }
  }
  set x [expr {$branch eq "north" ? $trunk_x + 15 * $dbu : $trunk_x}]
  set stages [expr {max(1, int(ceil(double($reach) / $spacing)))}]
  set step [expr {$reach / $stages}]
  set net $split
  set spine {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set y [expr {$die_middle + $sign * $stage * $step}]
    set net [clock_buffer clk_core_${branch}_$stage sg13g2_buf_16 $x $y $net]
    lappend spine [list $y $net]
  }

  foreach tap $branch_taps {
    lassign $tap name x y sinks
    set nearest ""
    foreach node $spine {
      if {$nearest eq "" || abs([lindex $node 0] - $y) < abs([lindex $nearest 0] - $y)} {
        set nearest $node
      }
    }
    set tap_net [clock_buffer $name sg13g2_buf_8 $x $y [lindex $nearest 1]]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap_net
      set inst [$iterm getInst]
      if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        dict set ::clock_sinks "[$inst getName]/[[$iterm getMTerm] getName]" $name
        continue
      }
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict set ::clock_sinks "[[$load getInst] getName]/[[$load getMTerm] getName]" $name
        }
      }
    }
    if {[string match clk_core_tap_reg* $name]} {
      lappend clock_nets $name
    }
  }
}
global_connect

# GATED NETS
# Every gate's output net goes into the tree builder's list, since a net
# behind a gate that is left out gets no tree. A gate that is not on a gate
# tap did not hang on the pad's net.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![string match clk_core_tap_gate* [$clock_net getName]]} {
    utl::error CHIP 17 "clock gate [$inst getName] is not on a clk_core gate tap"
  }
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}

# The tree builder works only below the register taps and the gates: with
# the trunk nets in its list it would buffer the trunk again. Its non-default
# rules are left off, since the repair after global routing stops on them
# (GRT-0183). The net names go in joined by spaces, as the database writes
# them: as a Tcl list, the names of gated nets with escaped brackets would
# carry braces, and the tree builder would not find them (CTS-0056).
# The tree builder takes the strongest buffer that it is offered at every level, which made release 1.0's tree of
# 578 buf_16 (18.0 mW of the top's 20.1 mW of clock network). Below the taps it gets buf_8, with buf_4 at the leaves.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -clk_nets [join $clock_nets " "] \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4]

utl::info CHIP 11 "clk_core trunk of [expr {$trunk_stages + 1}] buffers, [llength $taps] taps,\
  [llength $registers] registers, [llength $gates] clock gates"
