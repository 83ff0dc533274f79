# Fill, supply connections and the hand-off views
source flow/setup.tcl
set_thread_count $thread_count
read_db $flow_dir/6_eco.odb

# Fill
# Plain fill cells only, since the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose -report_file_name $flow_dir/reports/7_check_placement.rpt
global_connect

write_db $flow_dir/7_final.odb
write_def $flow_dir/7_final.def
write_verilog -remove_cells $fill_cells $flow_dir/7_final.v

# GDS
stream_gds $flow_dir/7_final.def $flow_dir/7_final.gds

# Picture for the records
exec klayout -zz -r flow/picture.py \
    -rd gds_file=$flow_dir/7_final.gds \
    -rd layer_file=$platform_dir/sg13g2.lyp \
    -rd out_file=$flow_dir/7_final.png \
    >@ stdout 2>@ stderr
