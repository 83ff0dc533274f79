# Clock tree figures at each corner (openroad -no_init -exit scripts/report_clock_tree.tcl)
source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/5_cts.odb"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$flow_dir/reports/5_clock_tree.txt"}]
read_db $database

# The typical corner joins the flow's two, since the clock-pin slew limit is judged there.
set lib_files(typical) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend lib_files(typical) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_constraints

# Routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# With several corners loaded, extraction annotates no wire capacitance, so the parasitics go
# through a SPEF file, read once for each corner, with sign-off's capacitance scale at the slow and
# fast corners.
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef -corner typical $spef
    read_corner_spef $spef
} else {
    estimate_parasitics -placement
}
report_worst_slack -max

# Latency of a clock pin at a corner, midway between its early and late arrival, in ns
proc pin_latency {pin corner} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Worst edge's slew at a corner, in ps
proc pin_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set scene [sta::find_scene $corner]
    set slew 0.0
    foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 6])}]
    }
    return [expr {1000 * $slew}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc output_net {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {$pin eq ""} {
        return ""
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# The tree from a clock port: every input pin on it, and the register and SRAM clock pins that end it.
# Buffers, inverters and clock gates pass the clock on.
proc walk_tree {port} {
    set tree {}
    set registers {}
    set macros {}
    set nets [get_nets $port]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                # Antenna diodes load the net but take no clock; sign-off leaves them aside too. In
                # route-5 the route stage put one on a tree net under band B's root gate, which read as a clock pin.
                if {[string match sg13g2_antenna* $master]} continue
                lappend tree $pin
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_slgcp_1"} {
                    if {[set net [output_net $cell]] ne ""} {
                        lappend next $net
                    }
                } elseif {[string match RM_* $master]} {
                    lappend macros $pin
                } else {
                    lappend registers $pin
                }
            }
        }
        set nets $next
    }
    return [list $tree $registers $macros]
}

# Registers at the ports, as the sign-off port window counts them: timed checks from an input, and
# startpoints of paths to an output
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && [$end is_check]} {
        dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
    }
}
foreach pin [get_fanin -to [lmap port [all_outputs] {sta::get_port_pin $port}] -flat -startpoints_only] {
    dict set port_registers [get_full_name $pin] 1
}

set channel [open $report w]
puts $channel "Clock trees of $database, [expr {$routed ? "extracted" : "estimated"}] parasitics."
puts $channel "Latency is the mean of the early and late arrival at a clock pin in ns, slew the worse edge in ps."

foreach clock {clk_dsp hclk} {
    lassign [walk_tree $clock] tree registers macros
    puts $channel ""
    puts $channel "$clock: [llength $registers] register clock pins, [llength $macros] SRAM clock pins, [llength $tree] pins on the tree"
    puts $channel [format "%-8s %7s %7s %7s %7s %10s %10s %10s" corner mean min max skew "pin slew" "tree slew" "port off"]
    set worst_pins {}
    foreach corner $corners {
        set latencies {}
        set slews {}
        set port_offsets {0.0}
        foreach pin $registers {
            lappend latencies [pin_latency $pin $corner]
            lappend slews [pin_slew $pin $corner]
        }
        set average [mean $latencies]
        foreach pin $registers latency $latencies {
            if {[dict exists $port_registers [get_full_name $pin]]} {
                lappend port_offsets [expr {abs($latency - $average)}]
            }
        }
        set tree_slews [lmap pin $tree {pin_slew $pin $corner}]
        set worst_pin [lindex $registers [lsearch -exact $slews [tcl::mathfunc::max {*}$slews]]]
        set worst_tree_pin [lindex $tree [lsearch -exact $tree_slews [tcl::mathfunc::max {*}$tree_slews]]]
        lappend worst_pins "  $corner: worst clock pin [get_full_name $worst_pin], worst tree pin [get_full_name $worst_tree_pin]"
        puts $channel [format "%-8s %7.3f %7.3f %7.3f %7.3f %10.1f %10.1f %10.3f" $corner $average \
            [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [spread $latencies] \
            [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$tree_slews] [tcl::mathfunc::max {*}$port_offsets]]
    }

    puts $channel [join $worst_pins \n]

    # Each SRAM clock pin against the registers that take its read data
    foreach macro $macros {
        set cell [get_cells -of_objects $macro]
        set readers {}
        set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set reader [get_cells -of_objects $pin]
                    if {[string match sg13g2_buf_* [get_property $reader ref_name]]} {
                        lappend next {*}[output_net $reader]
                    } else {
                        lappend readers {*}[get_pins -quiet -of_objects $reader -filter "is_register_clock == 1"]
                    }
                }
            }
            set nets $next
        }
        set line [format "  %-28s %3d read registers:" [get_full_name $cell] [llength $readers]]
        foreach corner $corners {
            set own [pin_latency $macro $corner]
            set theirs [mean [lmap pin $readers {pin_latency $pin $corner}]]
            append line [format " %s %.3f vs %.3f," $corner $own $theirs]
        }
        puts $channel [string trimright $line ,]
    }
}

close $channel
set channel [open $report]
puts [read $channel]
close $channel
