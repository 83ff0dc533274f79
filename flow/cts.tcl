# Clock trees and timing repair
source flow/setup.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $flow_dir/4_place.odb
read_timing
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# SRAM read pins
utl::info FLW 69 "[buffer_sram_outputs] SRAM read pins buffered"
detailed_placement

# Trees for clk_dsp and hclk
# The tree builder splits a region until it holds no more sinks than the design's fanout limit, and
# clusters sinks by distance only on nets of over 200 sinks. Most of our gated nets are smaller
# and spread over hundreds of um. Built with IHP's limit of 8 and sg13g2_buf_8 everywhere, before
# the sizing and leaf splitting below existed, the leaf wires gave up to 206 ps of clock-pin slew
# at the typical corner, over the sign-off limit of 150 ps, and the trees were then built with a
# limit of 6. The builder halves each region until it holds no more sinks than the limit, so with
# 6 a net of 32 sinks ends in leaves of 4, and route-4's tree had 2,548 buffers for 6,344 clock
# pins (3.5 loads a buffer on average), which drew 8.8 mW at full load and 4.7 mW at partial load,
# the largest share of the partial load that runs in every band. The tree is now built with the
# limit of 8, and the sizing and leaf splitting below keep the slew. The builder uses the largest
# buffer of its list everywhere, and sg13g2_buf_16 took 185,000 um2, so the list stops at
# sg13g2_buf_8.
set_max_fanout 8 [current_design]
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Tree buffer sizes
# The builder makes every tree buffer an sg13g2_buf_8, and its delay buffers, which balance the
# gated branches and run whenever the clock runs, too. Built so (trial cts-w1 of the ring RTL),
# the tree's buffers took a third of the full-load power and more of the partial load, and the
# partial-load ratio was 46.8%. Each buffer now takes the smallest size that keeps 110 ps at its
# loads at the slow corner, which holds the sign-off limit of 150 ps at the typical corner with
# room for routing. Sinks that a buffer cannot reach within 130 ps, or that lie over 100 um from
# it, get a leaf buffer of their own.
# Smaller delay buffers are slower, which left the ungated registers' clock 0.77 ns behind the
# gated ones' (trial cts-w8), so each run of delay buffers then gives up buffers from its end until
# it is no slower than built.
set slow_scene [sta::find_scene slow]
set chains [delay_chains]
set built [chain_delays $chains slow]
utl::info FLW 54 "[size_clock_buffers $slow_scene 0.110] clock tree buffers resized"
estimate_parasitics -placement
utl::info FLW 55 "[split_far_sinks $slow_scene 0.130] leaf buffers added"
estimate_parasitics -placement
utl::info FLW 56 "[size_clock_buffers $slow_scene 0.110] clock tree buffers resized again"
estimate_parasitics -placement
utl::info FLW 58 "[split_wide_clock_nets 8] buffers added under clock buffers over the fanout limit"
estimate_parasitics -placement
utl::info FLW 57 "[restore_chain_delays $chains $built slow] delay buffers taken out of [llength $chains] runs"

# Port registers within 0.3 ns of the mean arrival, which leaves 0.2 ns of the sign-off window of
# 0.5 ns for routing
utl::info FLW 70 "[balance_port_registers slow 0.3 placement cts] buffers ahead of early port registers"

# Legal tree buffers
detailed_placement
estimate_parasitics -placement
report_stage 5_cts_before_repair

# Setup, then hold, at both corners
# Placement wires read optimistic against global-route ones: a tree repaired to 0.1 ns here
# (trial cts-w8) read -0.78 ns at global route, where repair is slow. So setup is repaired to a
# margin of 0.3 ns here. The hold margin of 0.05 ns left one SRAM input 0.038 ns short at sign-off
# (route-1), and 0.1 ns cleared it (route-3).
repair_setup placement 100 0.3
utl::info FLW 71 "[repair_shift_hold placement 0.1 cts] delay gates at scan inputs"
repair_hold 0.1

# Legal placement
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/5_check_placement.rpt
global_connect
check_constraints $flow_dir/reports/5_check_setup.rpt

estimate_parasitics -placement
report_stage 5_cts
write_db $flow_dir/5_cts.odb
