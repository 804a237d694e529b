# SHIFT ROUNDS OF THE CHIP'S ECO: HOLD CELLS IN FRONT OF THEIR ENDPOINTS
# Runs flow/common/eco.tcl (same settings) with one change to its hold step: before repair_timing -hold, each
# endpoint whose hold slack is under ECO_HOLD_MARGIN gets delay cells in front of its own pin, so that a hold cell
# delays only the paths into that pin. repair_timing -hold then sees what is left.
#
# A shift round times the shift mode alone, whose 40 ns clock hides every func setup path from it. In make signoff
# run 11 the stock repair met a shift hold miss of -0.003 ns at u_hist2's SRAM data input A_DIN[30] with two
# dlygate4sd3_1 in that input's cone, ahead of the gate that also drives u_hist2/last_data[30]: func setup there
# fell from +0.072 ns to -0.423 ns, and the next func round's sizing had reached -0.029 ns when its buffering
# stopped on RSZ-0074. A cell in front of the endpoint's pin touches no other endpoint's path.
#
# The cell follows the missing delay at the fast corner, where the shift rounds time hold (on the chip of run 11,
# dlygate4sd3_1 gave 0.26 to 0.32 ns there): a buf_2 up to 0.05 ns, dlygate4sd1_1 up to 0.2 ns, else
# dlygate4sd3_1. Each pass gives each endpoint at most one cell and times again; ports and pins of cells that
# cannot take a buffer are left to the stock repair.
proc hold_at_endpoints { margin passes } {
  set block [ord::get_db_block]
  set added 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set pin [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" } {
        continue
      }
      lappend ends [list $pin $iterm $slack]
    }
    if { $ends eq {} } {
      break
    }
    set count 0
    foreach end $ends {
      lassign $end pin iterm slack
      set need [expr { $margin - $slack }]
      if { $need <= 0.05 } {
        set cell sg13g2_buf_2
      } elseif { $need <= 0.2 } {
        set cell sg13g2_dlygate4sd1_1
      } else {
        set cell sg13g2_dlygate4sd3_1
      }
      lassign [$iterm getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      set name eco_hold_endpoint_${pass}_$count
      if { [catch { insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name $name \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] } message] } {
        puts "ECO hold endpoint [get_full_name $pin] left to the repair: $message"
        continue
      }
      incr count
    }
    puts "ECO hold endpoints, pass $pass: [llength $ends] under the margin, $count cells"
    incr added $count
    if { $count == 0 } {
      break
    }
  }
  puts "ECO hold cells in front of endpoints: $added"
}

rename repair_timing chip_eco_repair_timing
proc repair_timing { args } {
  if { "-hold" in $args } {
    hold_at_endpoints $::env(ECO_HOLD_MARGIN) 8
  }
  chip_eco_repair_timing {*}$args
}

source [file join [file dirname [file normalize [info script]]] .. common eco.tcl]
