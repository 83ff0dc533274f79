# Timing and electrical ECO on the routed database
source flow/setup.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $flow_dir/6_route.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Timing views
# Sign-off judges clock-pin slew at the typical corner, so the typical views join the flow's two.
set lib_files(typical) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend lib_files(typical) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Routed parasitics
# We read the route stage's own SPEF of this database rather than extract it again, because
# extraction drops the router's patches from the database that this stage may write unchanged.
set route_spef $flow_dir/6_route.spef
if {![file exists $route_spef] || [file mtime $route_spef] < [file mtime $flow_dir/6_route.odb]} {
    utl::error FLW 71 "$route_spef is missing or older than $flow_dir/6_route.odb"
}
file copy -force $route_spef $flow_dir/6_eco_before.spef
read_corner_spef $flow_dir/6_eco_before.spef
read_spef -corner typical $flow_dir/6_eco_before.spef

# Limits and margins
# Fixes aim past each limit, so that the rerouted nets keep it: setup to 0.1 ns, clock-pin slew to
# 135 ps at the typical corner against sign-off's 150 ps. A setup path under the margin counts as a
# miss: with spare cells the first build read +0.025 ns here, on a launch flop left at its smallest
# size that drives a 150 fF net.
set setup_margin 0.1
set clock_slew_limit 0.150
set clock_slew_target 0.135
set hold_delay_cell sg13g2_dlygate4sd3_1
# Port registers within 0.05 ns of the window count as misses: route-4's figure in this stage was
# 0.575 ns where sign-off read 0.579.
set port_window_margin 0.05
set repair_buffer sg13g2_buf_4

proc worst_slack {corner side} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc endpoint_slack {pin corner side} {
    set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner]
    if {![llength $ends]} {
        return 1e9
    }
    return [expr {1e9 * [[lindex $ends 0] slack]}]
}

proc pin_location {pin} {
    global dbu
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {pins} {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    return [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
}

proc find_pin {name} {
    foreach pin [get_pins -quiet $name] {
        if {[get_full_name $pin] eq $name} {
            return $pin
        }
    }
    utl::error FLW 72 "no pin $name in the design"
}

proc is_diode {pin} {
    return [string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Loads of a net, antenna diodes aside, as sign-off counts them
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![is_diode $pin]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc net_driver {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Stronger sizes of the same function, weakest first
set family_sizes [dict create]
foreach cell [get_lib_cells */sg13g2_*] {
    set name [get_name $cell]
    if {[lsearch -exact $dont_use_cells $name] < 0 && [regexp {^(sg13g2_.+)_(\d+)$} $name -> family drive]} {
        dict set family_sizes $family $drive $name
    }
}
proc stronger_masters {master} {
    global family_sizes
    if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> family drive] || ![dict exists $family_sizes $family]} {
        return {}
    }
    set names {}
    foreach size [lsort -integer [dict keys [dict get $family_sizes $family]]] {
        if {$size > $drive} {
            lappend names [dict get $family_sizes $family $size]
        }
    }
    return $names
}

# Clock sinks: register, clock gate and SRAM clock pins on the trees from every clock source.
# Buffers, inverters and clock gates pass the clock on.
proc clock_sinks {} {
    set sinks {}
    set nets {}
    # A clock port's net carries the port's name.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [get_nets -quiet [get_full_name $source]]
            if {![llength $net]} {
                utl::error FLW 87 "no net at the source [get_full_name $source] of clock [get_name $clock]"
            }
            lappend nets $net
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [net_loads $net] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^sg13g2_(buf|inv)_} $master]} {
                    lappend sinks $pin
                }
                if {[regexp {^sg13g2_(buf_|inv_|slgcp_)} $master]} {
                    set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                    if {$output ne "NULL"} {
                        lappend next {*}$output
                    }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc typical_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene typical]] max 0 6])}]
    }
    return $slew
}

# Slew, capacitance and fanout misses from the timer's report. A line that is not understood stops
# the stage.
proc electrical_misses {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}
    set misses {}
    set kind ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match ---* $line] || [regexp {^Pin\s+Limit\s} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
        if {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+\s+)?\(VIOLATED\)$} $line -> name limit value]} {
            set pin [find_pin $name]
            if {$kind eq "fanout"} {
                set value [llength [net_loads [get_nets -of_objects $pin]]]
                if {$value <= $limit} continue
            }
            lappend misses [list $kind $pin $limit $value]
            continue
        }
        utl::error FLW 73 "unread line in the slew, capacitance and fanout report: $line"
    }
    return $misses
}

# Hold misses at both corners, with scan_en free too, so that shift paths count
proc hold_misses {} {
    set pins [dict create]
    foreach free {0 1} {
        if {$free} {
            unset_case_analysis [get_ports scan_en]
        }
        foreach end [find_timing_paths -path_delay min -scenes {slow fast} -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
            dict set pins [get_full_name [$end pin]] [$end pin]
        }
        if {$free} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
    return [dict values $pins]
}

# Gate pins that the detailed wires break the antenna rule at, as check_antennas names them: each
# pin in its report with a layer line marked VIOLATED
proc antenna_misses {} {
    global flow_dir
    set report $flow_dir/reports/6_eco_antenna_check.rpt
    if {[check_antennas -report_file $report] == 0} {
        return {}
    }
    set pins {}
    set pin ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    close $handle
    if {![llength $pins]} {
        utl::error FLW 107 "check_antennas counts violations, but $report names no violated pin"
    }
    return $pins
}

# Every miss that the stage repairs, by class
proc find_misses {} {
    global clock_slew_limit setup_margin
    set misses [dict create setup {} hold {} slew {} capacitance {} fanout {} clock_slew {} port_window {} antenna {}]
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
        dict lappend misses setup [$end pin]
    }
    dict set misses hold [hold_misses]
    foreach miss [electrical_misses] {
        dict lappend misses [lindex $miss 0] [lrange $miss 1 end]
    }
    set ::clock_slew_worst 0.0
    foreach pin [clock_sinks] {
        set slew [typical_slew $pin]
        set ::clock_slew_worst [expr {max($::clock_slew_worst, $slew)}]
        if {$slew > $clock_slew_limit} {
            dict lappend misses clock_slew [list $pin $slew]
        }
    }
    dict set misses port_window [port_window_misses]
    dict set misses antenna [antenna_misses]
    return $misses
}

# Port registers outside the window, less the margin, around the mean clock arrival of their clock, at any corner,
# by sign-off's measure: 3% of the period or 0.5 ns with macros, whichever is more (the
# specification's clocking section)
proc port_window_misses {} {
    set misses {}
    set ports [port_register_clock_pins]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set window [expr {max(0.03 * [get_property $clock period], 0.5)}]
        lassign [::clock_arrival::measure $name] found arrivals means
        dict for {corner mean} $means {
            foreach pin $ports {
                set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $times $name $corner]} continue
                set offset [expr {1e9 * ([dict get $times $name $corner] - $mean)}]
                if {abs($offset) > $window - $::port_window_margin} {
                    lappend misses [list $pin $name $corner $offset $window]
                }
            }
        }
    }
    return $misses
}

proc miss_count {misses} {
    set count 0
    dict for {class items} $misses {
        incr count [llength $items]
    }
    return $count
}

proc report_misses {stage misses} {
    utl::info FLW 74 [format "%s: setup %.3f ns at slow (%d endpoints), hold %.3f ns at fast and %.3f at slow (%d endpoints)" \
        $stage [worst_slack slow max] [llength [dict get $misses setup]] [worst_slack fast min] [worst_slack slow min] \
        [llength [dict get $misses hold]]]
    utl::info FLW 75 [format "%s: %d clock pins over %.0f ps at typical (worst %.1f ps), %d slew, %d capacitance and %d fanout misses" \
        $stage [llength [dict get $misses clock_slew]] [expr {1000 * $::clock_slew_limit}] [expr {1000 * $::clock_slew_worst}] \
        [llength [dict get $misses slew]] [llength [dict get $misses capacitance]] [llength [dict get $misses fanout]]]
    foreach class {slew capacitance fanout} {
        foreach item [dict get $misses $class] {
            lassign $item pin limit value
            utl::info FLW 76 "$stage: $class [get_full_name $pin] $value against $limit"
        }
    }
    foreach item [dict get $misses clock_slew] {
        lassign $item pin slew
        utl::info FLW 76 [format "%s: clock pin %s %.1f ps at typical" $stage [get_full_name $pin] [expr {1000 * $slew}]]
    }
    foreach pin [dict get $misses antenna] {
        utl::info FLW 76 "$stage: antenna rule broken at $pin"
    }
    foreach item [dict get $misses port_window] {
        lassign $item pin clock corner offset window
        utl::info FLW 76 [format "%s: port register %s %+.3f ns from the mean arrival of %s at %s, window %.3f ns" \
            $stage [get_full_name $pin] $offset $clock $corner $window]
        if {abs($offset) <= $window} {
            utl::info FLW 76 "$stage: (inside the window, but within the margin of $::port_window_margin ns)"
        }
    }
}

report_stage 6_eco_before
set misses [find_misses]
report_misses 6_eco_before $misses

if {[miss_count $misses] == 0} {
    utl::info FLW 70 "ECO: nothing to fix, 6_eco.odb is 6_route.odb unchanged"
    file copy -force $flow_dir/6_route.odb $flow_dir/6_eco.odb
    file copy -force $route_spef $flow_dir/6_eco.spef
    read_corner_spef $flow_dir/6_eco.spef
    exit
}

# Cells as routed: master, place and the net on each pin
proc signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [signature $inst]
}

# Fill comes out while cells move, and goes back in after routing.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set filled [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*"]]
if {$filled} {
    remove_fillers
}

global_route -start_incremental
set new_cells 0

# Clock-pin slew
# The driver of each net with a slow clock pin takes the smallest stronger size that brings every
# sink of the net to the target. Where even the strongest does not, the sinks still over it get a
# leaf buffer of their own. route-2's worst leaf net runs around the band A delay line to its one
# sink south of the macro.
set slow_nets [dict create]
foreach item [dict get $misses clock_slew] {
    set net [get_nets -of_objects [lindex $item 0]]
    dict set slow_nets [get_full_name $net] $net
}
dict for {name net} $slow_nets {
    set driver [net_driver $net]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set sinks {}
    foreach pin [net_loads $net] {
        if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    set chosen $master
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach size [stronger_masters $master] {
            replace_cell $cell $size
            set chosen $size
            if {[tcl::mathfunc::max {*}[lmap pin $sinks {typical_slew $pin}]] <= $clock_slew_target} break
        }
    }
    set far {}
    foreach pin $sinks {
        if {[typical_slew $pin] > $clock_slew_target} {
            lappend far $pin
        }
    }
    utl::info FLW 77 [format "%s: %s to %s, %d of %d sinks still over %.0f ps" $name $master $chosen [llength $far] \
        [llength $sinks] [expr {1000 * $clock_slew_target}]]
    if {[llength $far]} {
        set options [expr {[llength $far] > 1 ? [list -net $name] : {}}]
        insert_buffer -buffer_cell $repair_buffer {*}$options -load_pins $far -location [centroid $far] \
            -buffer_name ecoleaf_$new_cells -net_name ecoleafnet_$new_cells
        incr new_cells
    }
}

# Port window
# A port register late against the mean arrival moves to a net higher up its own branch of the tree,
# inside the same clock gate, whose arrival brings it nearest the mean: the first net up whose
# driver's input arrives at most half the window after the mean, with fewer loads than the fanout
# limit of 8. The old and new nets are routed again. An early one gets a buffer ahead of its clock
# pin, as the clock tree stage gives them. The tree stage can only delay early registers; in route-5
# as routed, u_front.g_a_delay[3].sample_q[2] sat 0.4997 ns after the mean at the slow corner, at the
# end of its gated branch, and the head register of scan chain 1 (a port register through
# scan_in[1]) had read 0.51 ns late at global route. The new net must be driven by a tree buffer of
# sg13g2_buf_4 or stronger within 150 um of the register. On route-4's database a first version of
# this edit, without those two conditions, moved 17 of the 67 late registers, seven of them onto a
# port clock gate's own output, which left 14 clock pins at up to 265 ps of slew.
set moved_clock_pins 0
set extra_touched [dict create]
set late [dict create]
set early [dict create]
foreach item [dict get $misses port_window] {
    lassign $item pin clock corner offset window
    if {$offset > 0} {
        if {![dict exists $late [get_full_name $pin]] || [lindex [dict get $late [get_full_name $pin]] 1] < $offset} {
            dict set late [get_full_name $pin] [list $pin $offset $window $corner]
        }
    } else {
        dict set early [get_full_name $pin] [list $pin $offset $window $corner]
    }
}
dict for {name item} $late {
    lassign $item pin offset window corner
    set iterm [sta::sta_to_db_pin $pin]
    set sink_arrival [clock_arrival $pin $corner]
    set net [get_nets -of_objects $pin]
    set target ""
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} break
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set upper [get_nets -of_objects $input]
        set upper_driver [get_pins -quiet -of_objects $upper -filter "direction == output"]
        if {[llength $upper_driver] != 1} break
        set upper_cell [get_cells -of_objects $upper_driver]
        # Only a tree buffer of sg13g2_buf_4 or stronger takes the pin: on route-4's database a
        # port clock gate (sg13g2_slgcp_1) given seven more registers gave them 265 ps of slew.
        if {![regexp {^sg13g2_buf_(4|8|16)$} [get_property $upper_cell ref_name]]} break
        lassign [pin_location $upper_driver] ux uy
        lassign [pin_location $pin] px py
        if {abs($ux - $px) + abs($uy - $py) > 150.0} {
            set net $upper
            continue
        }
        set gain [expr {$sink_arrival - [clock_arrival $input $corner]}]
        if {[llength [get_pins -quiet -of_objects $upper -filter "direction == input"]] < 8} {
            set target [sta::sta_to_db_net $upper]
            set target_offset [expr {$offset - $gain}]
            if {$target_offset <= 0.5 * $window} break
        }
        set net $upper
    }
    if {$target eq "" || $target_offset > $window || $target_offset < -$window} {
        utl::warn FLW 92 [format "port register %s %+.3f ns late: no net up its branch brings it inside the window" $name $offset]
        continue
    }
    dict set extra_touched [[$iterm getNet] getName] [$iterm getNet]
    dict set extra_touched [$target getName] $target
    $iterm disconnect
    $iterm connect $target
    incr moved_clock_pins
    utl::info FLW 93 [format "port register %s %+.3f ns late at %s: clock pin moved to %s, about %+.3f ns" \
        $name $offset $corner [$target getName] $target_offset]
}
dict for {name item} $early {
    lassign $item pin offset window corner
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [pin_location $pin] \
        -buffer_name ecoport_$new_cells -net_name ecoportnet_$new_cells
    incr new_cells
    utl::info FLW 93 [format "port register %s %+.3f ns early at %s: buffer ahead of its clock pin" $name $offset $corner]
}
if {$moved_clock_pins || [dict size $early]} {
    # The registers' new clock arrival changes hold on their paths, so the hold misses are taken again.
    dict set misses hold [hold_misses]
}

# Setup
# Cells on the worst path at the slow corner take the stronger size that gains most at its endpoint,
# one at a time, as long as no other endpoint gets worse than the worst and hold stays met at both
# corners. A new size leaves the routed parasitics in place, so each trial is timed on them.
set resized 0
while {$resized < 40 && [worst_slack slow max] < $setup_margin} {
    set worst [worst_slack slow max]
    # A path end lasts only until the next path search, so its pins are read at once.
    set end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    set endpoint [$end pin]
    set cells {}
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin direction] eq "output" && [llength [get_ports -quiet [get_full_name $pin]]] == 0} {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    set start_slack [endpoint_slack $endpoint slow max]
    set hold_floor [expr {min(0.0, [worst_slack fast min], [worst_slack slow min])}]
    set trials {}
    foreach cell $cells {
        set master [get_property $cell ref_name]
        foreach size [stronger_masters $master] {
            replace_cell $cell $size
            set slack [endpoint_slack $endpoint slow max]
            if {$slack > $start_slack + 0.001 && [worst_slack slow max] >= $worst
                    && min([worst_slack fast min], [worst_slack slow min]) >= $hold_floor} {
                lappend trials [list $slack $cell $master $size]
            }
        }
        replace_cell $cell $master
    }
    # The first trial within 10 ps of the best is taken, which favours the smaller of two sizes.
    set best {}
    if {[llength $trials]} {
        set top [tcl::mathfunc::max {*}[lmap trial $trials {lindex $trial 0}]]
        foreach trial $trials {
            if {[lindex $trial 0] >= $top - 0.010} {
                lassign $trial best_slack cell master size
                set best [list $cell $master $size]
                break
            }
        }
    }
    if {![llength $best]} {
        utl::warn FLW 78 [format "no stronger size gains on the path to %s (%.3f ns)" [get_full_name $endpoint] $start_slack]
        break
    }
    lassign $best cell master size
    replace_cell $cell $size
    incr resized
    utl::info FLW 79 [format "%s: %s to %s, %s from %.3f to %.3f ns" [get_full_name $cell] $master $size \
        [get_full_name $endpoint] $start_slack $best_slack]
}

# Slew and capacitance
# A cell driver takes the smallest stronger size that clears its pin. An SRAM output, or a cell
# already at its strongest, gets a buffer just outside the macro's halo or beside the cell, which
# takes every load of the net.
foreach class {slew capacitance} {
    foreach item [dict get $misses $class] {
        set pin [lindex $item 0]
        set net [get_nets -of_objects $pin]
        set driver [net_driver $net]
        if {![llength $driver]} {
            utl::warn FLW 88 "$class miss at [get_full_name $pin] left, its net is driven from a port"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set cleared 0
        foreach size [stronger_masters $master] {
            replace_cell $cell $size
            set cleared 1
            foreach miss [electrical_misses] {
                if {[lindex $miss 0] eq $class && [lindex $miss 1] eq $pin} {
                    set cleared 0
                }
            }
            if {$cleared} {
                utl::info FLW 80 "[get_full_name $cell]: $master to $size for $class at [get_full_name $pin]"
                break
            }
        }
        if {$cleared} continue
        if {[llength [stronger_masters $master]]} {
            replace_cell $cell $master
        }
        set location [pin_location $driver]
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isBlock]} {
            # Out of the halo on the side of the macro where the pin lies
            set box [$inst getBBox]
            set pin_box [[$inst findITerm [get_property $driver lib_pin_name]] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
            set step [expr {$macro_halo + $row_height}]
            set sides [list \
                [list [expr {$y - [$box yMin] / $dbu}] $x [expr {[$box yMin] / $dbu - $step}]] \
                [list [expr {[$box yMax] / $dbu - $y}] $x [expr {[$box yMax] / $dbu + $step}]] \
                [list [expr {$x - [$box xMin] / $dbu}] [expr {[$box xMin] / $dbu - $step}] $y] \
                [list [expr {[$box xMax] / $dbu - $x}] [expr {[$box xMax] / $dbu + $step}] $y]]
            set location [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set options [expr {[llength $loads] > 1 ? [list -net [get_full_name $net]] : {}}]
        insert_buffer -buffer_cell $repair_buffer {*}$options -load_pins $loads -location $location \
            -buffer_name ecobuf_$new_cells -net_name ecobufnet_$new_cells
        incr new_cells
        utl::info FLW 80 "[get_full_name $driver]: $class buffered at [format {%.1f %.1f} {*}$location]"
    }
}

# Fanout
# A buffer or inverter over the limit gets copies of itself on the same input net, each placed among
# the loads it takes, so that every load keeps its number of stages and nearly its clock latency.
# Loads are split into runs of equal size along x, and the run nearest the driver stays with it.
# Antenna diodes stay on the original net.
foreach item [dict get $misses fanout] {
    lassign $item pin limit count
    set net [get_nets -of_objects $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        utl::warn FLW 81 "[get_full_name $pin] ($master) drives $count loads against $limit, and only buffers and inverters are copied"
        continue
    }
    set placed [lsort -real -index 0 [lmap load [net_loads $net] {list {*}[pin_location $load] $load}]]
    set runs [expr {int(ceil([llength $placed] / double($limit)))}]
    set size [expr {int(ceil([llength $placed] / double($runs)))}]
    lassign [pin_location $pin] dx dy
    set groups {}
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set pins [lmap entry $group {lindex $entry 2}]
        lassign [centroid $pins] cx cy
        lappend groups [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cx $cy $pins]
    }
    set groups [lsort -real -index 0 $groups]
    set inst [sta::sta_to_db_inst $cell]
    set input_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    set output_net [sta::sta_to_db_net $net]
    foreach group [lrange $groups 1 end] {
        lassign $group distance cx cy pins
        set copy [odb::dbInst_create $block [$inst getMaster] ecofan_$new_cells]
        set copy_net [odb::dbNet_create $block ecofannet_$new_cells]
        $copy_net setSigType [$output_net getSigType]
        if {[$output_net getNonDefaultRule] ne "NULL"} {
            $copy_net setNonDefaultRule [$output_net getNonDefaultRule]
        }
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input_net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $copy_net
            }
        }
        foreach load $pins {
            set iterm [sta::sta_to_db_pin $load]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $copy setPlacementStatus PLACED
        utl::info FLW 82 [format "%s: copy %s takes %d loads at %.1f %.1f" [get_full_name $pin] ecofan_$new_cells \
            [llength $pins] $cx $cy]
        incr new_cells
    }
}

# Hold
# Each hold miss gets a delay cell at its pin, where setup allows one at the slow corner. The misses
# are those of the routed timing, taken before the edits above.
set hold_delay 1.0
foreach pin [dict get $misses hold] {
    set slack [endpoint_slack $pin slow max]
    if {$slack < $hold_delay + $setup_margin} {
        utl::warn FLW 83 [format "hold miss at %s left, setup has only %.3f ns" [get_full_name $pin] $slack]
        continue
    }
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -location [pin_location $pin] \
        -buffer_name ecohold_$new_cells -net_name ecoholdnet_$new_cells
    incr new_cells
}

# Antennas
# The route stage's repair places its diodes by the global route, which can differ from the
# detailed wires: on route-8 each round put its diode beside another sink of the net, and the pin
# next to the driver, which the detailed wire reached over a long Metal3 run, kept its violation.
# Each pin that the detailed wires still break gets a diode beside it, and its net is routed again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach name [dict get $misses antenna] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 108 "no instance for the antenna pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $diode_master ecodiode_$new_cells]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    utl::info FLW 109 "antenna: diode ecodiode_$new_cells beside $name on [$net getName]"
    incr new_cells
}

# Legal places for new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $flow_dir/reports/6_eco_check_placement.rpt

# Wires of every net whose pins changed or moved are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $extra_touched {
    dict set touched $name $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 84 "ECO: $new_cells new cells, $resized cells sized for setup, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Detailed route, then antennas, as the route stage does
set_thread_count $thread_count
detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $flow_dir/reports/6_eco_antennas.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -verbose 1
}

if {$filled} {
    filler_placement $fill_cells
    check_placement -verbose -report_file_name $flow_dir/reports/6_eco_check_placement.rpt
}
global_connect

# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/6_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco.spef
read_corner_spef $flow_dir/6_eco.spef
read_spef -corner typical $flow_dir/6_eco.spef
report_stage 6_eco
set left [find_misses]
report_misses 6_eco $left
if {[miss_count $left]} {
    utl::warn FLW 85 "ECO: [miss_count $left] misses left after the round, see the 6_eco lines above"
} else {
    utl::info FLW 86 "ECO: no miss left"
}
