# Placement
source flow/setup.tcl
set_thread_count $thread_count
read_db $flow_dir/3_pdn.odb
read_timing
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Global placement
global_placement -density $place_density -routability_driven -timing_driven

# Stitching and repair run with scan_en and scan_mode set free, since repair leaves nets under
# case analysis alone.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Scan chains, stitched by placement on the RTL's scan ports
source flow/scan.tcl

# Spare cells and the metal revision's tie pairs, fixed and marked dont_touch ahead of every repair
source flow/spare.tcl

# Tie cells next to their loads
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# Port buffers, then slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair at the slow corner, on a legal placement. Repair on the global placement put its
# buffers on top of each other, and legalizing them cost a further 1.3 ns on the worst path.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Tie cells that repair_tie_fanout adds are not taken as constants in this session, so the
# constraint check runs on the saved database (flow/check_setup.tcl).
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Legal placement
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/4_check_placement.rpt
global_connect
foreach net {VDD VSS} {
    tee -variable grid_log [list check_power_grid -net $net -error_file $flow_dir/reports/4_grid_$net.rpt]
    if {[regexp -line {^.*(Warning|WARNING|ERROR).*$} $grid_log line]} {
        utl::error FLW 30 "power grid: $line"
    }
}

# Spares and revision ties as placed
if {[spare_state] ne $spare_placed} {
    utl::error FLW 106 "repair moved, changed or reconnected a spare or metal revision cell"
}

# Reports
estimate_parasitics -placement
set report $flow_dir/reports/4_place.rpt
file delete $report
foreach command {
    report_design_area
    report_tns
    report_wns
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5}
    {report_checks -path_delay min -group_path_count 5}
} {
    tee -append -file $report $command
}

write_db $flow_dir/4_place.odb
