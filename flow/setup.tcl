# Chuxiong-CFR flow settings, by stage

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}

# The SRAM views name their fast corner at -55 C and the cells at -40 C.
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend lib_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend lib_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Run
set design_top chuxiong_cfr
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_file constraints/func.sdc
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Synthesis
# Generators per band. The first synthesis gave 52,583 cells with four and 46,313 with three, so
# three is the nearer to the planned 32,000.
set num_gen 3
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set core_utilization 0.53
set aspect_ratio 0.5
# Core fixed at RTL freeze (see the README): 2,007.84 by 1,005.48 um, in a die of 2,017.44 by
# 1,020.60 um
set core_width 2007.84
set core_height 1005.48
# The core starts on the site and row grid
set core_margin_x 4.8
set core_margin_y 7.56
set site_width 0.48
set row_height 3.78

# The north band holds the 132 port flops, both delay lines' write and read registers and the
# subtract and output stages, about 600 flops and 60,000 um2 with their logic, under 132 pins
# and two rows of SRAM pins. 100 um over the die's width keeps it near a third full, which
# leaves room for their escape.
set north_band_height 100.0

# The halo keeps a strip along each SRAM edge free for its pin escape and supply straps. The
# read registers and the hold buffers of the SRAM inputs sit just outside it.
set macro_halo 10.0
set pin_layer_north Metal2
set pin_layer_west Metal3
set pin_pitch_north 2.4
set pin_pitch_west 4.2
set track_pitch_x 0.48
set track_pitch_y 0.42

# No signal passes between the pulse tables, whose pins face north and whose south edges sit on
# the core edge, so the channel between the two copies of a band only needs the smallest width.
# Wider gaps between macros hold logic and take no blockage.
set table_channel 40.0
set channel_max_width 100.0

# Power grid
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 60.48
set metal5_strap_offset [expr {4 * $row_height + 0.5 * $row_height}]
set sram_strap_pitch 15.12
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 37.8
set topmetal1_strap_offset 13.6

# A VDD or VSS TopMetal1 strap every 18.9 um, so any row piece wider than 18.9 + 2.2 um meets
# both nets. Narrower pieces are dropped at the floorplan.
set row_min_width 25.0

# Placement
set place_density 0.62
set scan_chains 8
set max_placed_utilization 0.60
set min_routing_layer Metal2
set max_routing_layer Metal5

# Spare cells
# Clusters on a grid of at most 170 um each way are 120 um from any point at most, which leaves
# 30 um of the 150 um reach for clusters moved off macros and for their own width. Each tie cell
# drives at most the Liberty fanout limit. Flops are the plain twin of the functional scan flop,
# because a scan flop off the chains breaks the scan shift check.
set spare_pitch 170.0
set spare_reach 150.0
set spare_share 0.01
set spare_mix {sg13g2_dfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a22oi_1 1}
set spare_cluster_rows 2
set spare_tie_fanout 8
# Clusters keep 20 um beyond a macro's halo, out of the rows along an SRAM's pin edge, where its
# read registers and input hold buffers sit.
set spare_macro_clearance 20.0

# Drivers of a net that a SPEF left without parasitics, from report_parasitic_annotation
# -report_unannotated. Outputs on no net, the spare cells' among them, can have no parasitics. The
# open tie cells of the metal revision are not found by their escaped names and still count.
proc unannotated_on_nets {report} {
    set missing 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
        incr missing
    }
    return $missing
}

# GDS of a written DEF, dateless. KLayout merges the cells' and SRAMs' layouts into it.
proc stream_gds {def_file gds_file} {
    global platform_dir sram_dir macro_masters tech_lef lef_files design_top
    set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
    foreach master $macro_masters {
        lappend gds_files $sram_dir/gds/$master.gds
    }
    exec klayout -zz -r flow/stream.py \
        -rd def_file=$def_file \
        -rd lef_files=[join [concat [list $tech_lef] $lef_files] ,] \
        -rd gds_files=[join $gds_files ,] \
        -rd tech_file=$platform_dir/sg13g2.lyt \
        -rd map_file=$platform_dir/sg13g2.map \
        -rd top_cell=$design_top \
        -rd out_file=$gds_file \
        >@ stdout 2>@ stderr
}

# Timing views of both corners for an OpenROAD stage
proc read_timing {} {
    global lib_files

    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Sign-off times the slow corner with the extracted wire capacitance scaled by 1.12 and the fast
# corner by 0.88 (the C_UNIT of its SPEF files), with the resistance as extracted. The repair
# stages estimate wires per corner the same way, from the platform's layer values.
set corner_cap_scale(slow) 1.12
set corner_cap_scale(fast) 0.88

proc scale_corner_rc {} {
    global platform_dir corner_cap_scale

    set channel [open $platform_dir/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    set scaled 0
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
        foreach corner {slow fast} {
            set words [string trim $line]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $corner_cap_scale($corner)}]
            }
            {*}$words -corner $corner
        }
        incr scaled
    }
    if {$scaled < 10} {
        utl::error FLW 3 "only $scaled wire and via values found in $platform_dir/setRC.tcl"
    }
}

# Write one SPEF for each corner from the extracted one, with sign-off's capacitance scale. All
# three files get an empty *DATE line, the extracted one rewritten in place, because the writer
# dates its header and a rebuild must give the same bytes.
proc read_corner_spef {spef} {
    global corner_cap_scale

    set in [open $spef]
    set out(extracted) [open $spef.undated w]
    foreach corner {slow fast} {
        set out($corner) [open [file rootname $spef]_$corner.spef w]
    }
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*DATE\s} $line]} {
            set line {*DATE ""}
        }
        if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out(extracted) $line
            foreach corner {slow fast} {
                puts $out($corner) "*C_UNIT $corner_cap_scale($corner) PF"
            }
            set found 1
            continue
        }
        foreach name {extracted slow fast} {
            puts $out($name) $line
        }
    }
    close $in
    foreach name {extracted slow fast} {
        close $out($name)
    }
    file rename -force $spef.undated $spef
    if {!$found} {
        utl::error FLW 4 "no '*C_UNIT 1 PF' line in $spef"
    }

    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Wire parasitics and the mode's constraints. Any warning while the constraints are read (a name
# that matches nothing, above all) stops the stage.
proc read_constraints {} {
    global sdc_file platform_dir

    source $platform_dir/setRC.tcl
    scale_corner_rc
    tee -variable sdc_log [list read_sdc $sdc_file]
    if {[regexp -line {^.*(Warning|WARNING).*$} $sdc_log line]} {
        utl::error FLW 1 "constraints: $line"
    }
}

# Every endpoint must be timed, and no loop cut by the timer.
proc check_constraints {report} {
    tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}
    set channel [open $report w]
    puts -nonewline $channel $setup_log
    close $channel
    if {[string trim $setup_log] ne ""} {
        utl::error FLW 2 "check_setup found unconstrained or broken timing, see $report"
    }
}
