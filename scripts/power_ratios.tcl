# Power of one testbench run at the typical corner (run by scripts/power_ratios)
source flow/setup.tcl
set_thread_count $::env(POWER_THREADS)
read_db $::env(POWER_DB)

# Typical views
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_sdc $sdc_file

# Once the tree is built each clock port drives only its root buffers, and the tree's own slews
# then set the clock pins' internal power. Before that we keep the clocks ideal.
set tree_built 1
foreach port {clk_dsp hclk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 16} {
        set tree_built 0
    }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
puts "clock_tree $tree_built"

# Parasitics
source $platform_dir/setRC.tcl
tee -quiet -variable before {report_parasitic_annotation}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
tee -quiet -variable after {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) unannotated drivers} $before -> drivers

set missing [unannotated_on_nets $after]
puts "parasitics $drivers $missing"
if {$::env(POWER_SAIF) eq ""} {
    exit
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -format json -digits 6
