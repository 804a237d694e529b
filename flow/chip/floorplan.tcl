# The clk_ro source buffer and its scan multiplexer carry the generated
# clock definitions, so no buffer removal or sizing may touch them.
foreach name {u_clk_rst/u_ro_buf/u_buf u_clk_rst/u_ro_clk_mux/u_mux} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    utl::error CHIP 1 "clock cell $name not found in the netlist"
  }
  [sta::sta_to_db_inst $cell] setDoNotTouch 1
}

