# CLOCK MUXES
# The tree builder copies gates of a clock network to feed far clusters. The two clock muxes
# stay single cells: the clk_core mux is the root of the tree, and the delay cells that
# post_cts.tcl puts at the output of the clk_reg mux must serve all of its registers. When
# four copies of that mux took part of the clk_reg registers past the delay cells, they
# reached them 2.5 ns apart, and sign-off's port skew of clk_reg failed (Top sign-off 7).
set block [ord::get_db_block]
foreach name {u_clk_core_mux.u_cell u_clk_reg_mux.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 916 "No clock mux $name."
  }
  $inst setDoNotTouch 1
}

# CLOCK TRUNK
source [file join [file dirname [info script]] clock_trunk.tcl]
clock_trunk
