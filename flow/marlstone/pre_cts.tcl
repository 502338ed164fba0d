# Forwarded clock before the tree

# Floorplanning removes every buffer that synthesis left, the hand-placed port buffer of
# axil_clk_out too, and port buffering then puts its own buffer there. The tree builder takes a
# net with a buffer on it as already built and skips it, which left the register file's 200
# flops on the clock mux's output without a tree. The port buffer is therefore removed, and
# the mux drives the port and the root of the axil_clk tree.
set port [[ord::get_db_block] findBTerm axil_clk_out]
set driver ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
  utl::error FLW 70 "axil_clk_out is not driven by a port buffer"
}
puts "Clock tree: removing [$driver getName] between the clock mux and axil_clk_out"
remove_buffers [get_cells [$driver getName]]
