# Metal-only ECO on the final layout, from a change list of connections
source flow/setup.tcl
set_thread_count $thread_count
set started [clock seconds]

set change_file [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : "eco/metal_rev1.eco"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$flow_dir/eco"}]
file mkdir $eco_dir
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

set report_lines {}
proc report_line {{line ""}} {
    global report_lines
    lappend report_lines $line
    puts $line
}

# Change list
# One change a line, '#' starts a comment:
#   net NAME                  a new signal net
#   disconnect INST PIN [NET] the pin leaves its net, which must be NET where it is named
#   connect INST PIN NET      an open pin joins a net
# Names are the database's, and brackets may be written with or without their backslash.
if {![file readable $change_file]} {
    utl::error FLW 120 "no change list $change_file"
}
set channel [open $change_file]
set changes {}
set number 0
set counts {net 2 disconnect {3 4} connect 4}
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    if {![dict exists $counts $verb]} {
        utl::error FLW 121 "$change_file:$number: '$verb' is not a change of connections (net, disconnect, connect)"
    }
    if {[llength $words] ni [dict get $counts $verb]} {
        utl::error FLW 122 "$change_file:$number: wrong number of names for '$verb'"
    }
    lappend changes [list $number {*}$words]
}
close $channel
if {![llength $changes]} {
    utl::error FLW 123 "$change_file holds no change"
}

read_db $flow_dir/7_final.odb
set block [ord::get_db_block]
read_timing
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc find_inst {line name} {
    global block change_file
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 124 "$change_file:$line: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_signal_pin {line inst_name pin_name} {
    global change_file
    set inst [find_inst $line $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 125 "$change_file:$line: [[$inst getMaster] getName] has no pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        utl::error FLW 125 "$change_file:$line: $pin_name of $inst_name is a [[$iterm getMTerm] getSigType] pin"
    }
    return $iterm
}

# Every instance with its master, place, orientation and placement status
proc cell_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

# Instances that differ from the start
proc cell_changes {before} {
    set after [cell_state]
    set changed {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $state} {
            lappend changed "$name was '$state', is '[dict get $after $name]'"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend changed "$name added as '$state'"
        }
    }
    return $changed
}

proc state_digest {state path} {
    set channel [open $path w]
    dict for {name value} $state {
        puts $channel "$name $value"
    }
    close $channel
    return [lindex [exec sha256sum $path] 0]
}

# Routing of each net as the DEF writer gives it, which is the same text for an unchanged wire
# however the router has encoded it in the database
proc def_wires {path} {
    set channel [open $path]
    set wires [dict create]
    set inside 0
    set text ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^NETS\s} $line]} {
                set inside 1
            }
            continue
        }
        if {[string match "END NETS*" $line]} break
        append text " " [string trim $line]
        if {[string index $text end] ne ";"} continue
        if {[regexp {^\s*-\s+(\S+)} $text -> name]} {
            set start [string first "+ ROUTED" $text]
            dict set wires $name [expr {$start < 0 ? "" : [string range $text $start end]}]
        }
        set text ""
    }
    close $channel
    return $wires
}

# Wire length in um on each layer, and vias by the layers they join, of a net's DEF routing
proc route_lengths {routing} {
    global block dbu
    set lengths [dict create]
    set layer ""
    set last ""
    set tokens [regexp -all -inline {\S+} $routing]
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        switch -- $token {
            + - ; - TAPER {}
            ROUTED - NEW {
                incr index
                set layer [lindex $tokens $index]
                set last ""
            }
            ( {
                set close [lsearch -start $index -exact $tokens )]
                lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] x y
                if {$last ne ""} {
                    lassign $last last_x last_y
                    set x [expr {$x eq "*" ? $last_x : $x}]
                    set y [expr {$y eq "*" ? $last_y : $y}]
                    set length [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
                    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
                }
                set last [list $x $y]
                set index $close
            }
            RECT {
                set index [lsearch -start $index -exact $tokens )]
            }
            MASK - STYLE - TAPERRULE {
                incr index
            }
            VIRTUAL {
                set last ""
            }
            default {
                set via [[ord::get_db_tech] findVia $token]
                if {$via eq "NULL"} {
                    set via [$block findVia $token]
                }
                set name [expr {$via eq "NULL" ? "via $token" : "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"}]
                dict incr lengths $name
            }
        }
    }
    return $lengths
}

proc slack_text {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

# Worst slack through a pin, empty where no timed path passes it
proc pin_slack {name corner side} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return ""
    }
    set ends [find_timing_paths -through $pin -path_delay $side -scenes $corner]
    if {![llength $ends]} {
        return ""
    }
    return [expr {1e9 * [[lindex $ends 0] slack]}]
}

set timing_checks {slow max slow min fast max fast min}
proc timing_state {pins} {
    global timing_checks
    set state [dict create]
    foreach {corner side} $timing_checks {
        dict set state design $corner $side [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
        foreach pin $pins {
            dict set state $pin $corner $side [pin_slack $pin $corner $side]
        }
    }
    return $state
}

# Input pins on the given nets, as the timer names them
proc net_load_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal] && $pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Start
# The final database has the ECO stage's wires plus fill, so the ECO stage's corner SPEF files
# give its timing.
foreach corner {slow fast} {
    set spef $flow_dir/6_eco_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $flow_dir/6_eco.odb]} {
        utl::error FLW 126 "$spef is missing or older than $flow_dir/6_eco.odb"
    }
    read_spef -corner $corner $spef
}

set cells_before [cell_state]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
write_def $eco_dir/7_eco_start.def
set wires_before [def_wires $eco_dir/7_eco_start.def]
file delete $eco_dir/7_eco_start.def
set watched_nets {}
foreach change $changes {
    lassign $change line verb first second third
    if {$verb eq "disconnect"} {
        set net [[find_signal_pin $line $first $second] getNet]
        if {$net ne "NULL"} {
            lappend watched_nets $net
        }
    } elseif {$verb eq "connect" && [find_net $third] ne "NULL"} {
        lappend watched_nets [find_net $third]
    }
}
set watched_pins [net_load_pins $watched_nets]
set timing_before [timing_state $watched_pins]

# Edits
# Spare and revision cells and their tie nets are dont_touch, which odb's connect and disconnect
# refuse. The mark is lifted for the edit and put back after it.
global_route -start_incremental
set touched [dict create]
set opened {}
proc lift_mark {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}
set held {}
foreach change $changes {
    lassign $change line verb first second third
    switch -- $verb {
        net {
            if {[find_net $first] ne "NULL"} {
                utl::error FLW 127 "$change_file:$line: net $first exists already"
            }
            set net [odb::dbNet_create $block $first]
            $net setSigType SIGNAL
            dict set touched [$net getName] $net
        }
        disconnect {
            set iterm [find_signal_pin $line $first $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                utl::error FLW 127 "$change_file:$line: $second of $first is open already"
            }
            if {$third ne "" && $net ne [find_net $third]} {
                utl::error FLW 127 "$change_file:$line: $second of $first is on [$net getName], not on $third"
            }
            lift_mark [$iterm getInst]
            lift_mark $net
            dict set touched [$net getName] $net
            $iterm disconnect
            lappend opened $iterm
        }
        connect {
            set iterm [find_signal_pin $line $first $second]
            set net [find_net $third]
            if {$net eq "NULL"} {
                utl::error FLW 127 "$change_file:$line: no net $third"
            }
            if {[$net isSpecial]} {
                utl::error FLW 127 "$change_file:$line: $third is a supply net"
            }
            if {[$iterm getNet] ne "NULL"} {
                utl::error FLW 127 "$change_file:$line: $second of $first is on [[$iterm getNet] getName], disconnect it first"
            }
            lift_mark [$iterm getInst]
            lift_mark $net
            $iterm connect $net
            dict set touched [$net getName] $net
        }
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# Each changed net has one driver for its loads, and no input was left open.
foreach iterm $opened {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
        utl::error FLW 128 "input [[$iterm getMTerm] getName] of [[$iterm getInst] getName] is left open"
    }
}
set empty_nets {}
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        utl::error FLW 128 "net $name would have $drivers drivers for $loads loads"
    }
    if {$drivers + $loads == 0} {
        lappend empty_nets $name
    } elseif {$loads == 0} {
        utl::warn FLW 129 "net $name drives nothing"
    }
}

set moved [cell_changes $cells_before]
if {[llength $moved]} {
    utl::error FLW 130 "the changes touch cells: [join [lrange $moved 0 9] {; }]"
}

# Routing of the changed nets
# Fill stays in: it has only supply rails on Metal1, which the signal wires pass over.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 131 "metal ECO: [llength $changes] changes, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/7_eco_drc.rpt -verbose 1

# Nets that the changes left with no pin go, after their wires.
foreach name $empty_nets {
    set net [$block findNet $name]
    dict unset touched $name
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}

set moved [cell_changes $cells_before]
if {[llength $moved]} {
    utl::error FLW 132 "routing changed cells: [join [lrange $moved 0 9] {; }]"
}
set cells_after [cell_state]

set markers 0
if {[file exists $eco_dir/7_eco_drc.rpt]} {
    set channel [open $eco_dir/7_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas -report_file $eco_dir/7_eco_antennas.rpt]

# Outputs
# The database and DEF are written before extraction, which drops the router's patches.
write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
write_verilog -remove_cells $fill_cells $eco_dir/7_eco.v

stream_gds $eco_dir/7_eco.def $eco_dir/7_eco.gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/7_eco.spef
read_corner_spef $eco_dir/7_eco.spef

set watched_after $watched_pins
foreach pin [net_load_pins [dict values $touched]] {
    if {$pin ni $watched_after} {
        lappend watched_after $pin
    }
}
set timing_after [timing_state $watched_after]
set wires_after [def_wires $eco_dir/7_eco.def]

# Report
report_line "Metal-only ECO of $design_top (flow/metal_eco.tcl)"
report_line "Start: $flow_dir/7_final.odb"
report_line "Change list: $change_file, [llength $changes] changes"
report_line "Outputs: $eco_dir/7_eco.odb, .def, .gds, .v, .spef (extracted, _slow, _fast)"
report_line

report_line "Changes"
foreach change $changes {
    report_line [format "  %4d  %s" [lindex $change 0] [lrange $change 1 end]]
}
report_line

# Wire of every net whose routing differs from the start, the changed nets first
set rerouted {}
dict for {name routing} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $routing} {
        lappend rerouted $name
    }
}
dict for {name routing} $wires_before {
    if {![dict exists $wires_after $name]} {
        lappend rerouted $name
    }
}
set others {}
foreach name $rerouted {
    if {![dict exists $touched $name] && $name ni $empty_nets} {
        lappend others $name
    }
}
set lengths [dict create]
set items {}
foreach name $rerouted {
    foreach side {before after} {
        set wires [set wires_$side]
        set net_lengths [route_lengths [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]]
        dict set lengths $name $side [tcl::mathop::+ 0.0 {*}[lmap {item value} $net_lengths {
            expr {[string match "via *" $item] ? 0 : $value}
        }]]
        dict for {item value} $net_lengths {
            dict set lengths total $side $item [expr {([dict exists $lengths total $side $item] ? \
                [dict get $lengths total $side $item] : 0) + $value}]
            if {$item ni $items} {
                lappend items $item
            }
        }
    }
}
report_line "Nets routed again: [dict size $touched] changed by the list, [llength $empty_nets] left with no pin and\
    removed, [llength $others] others moved by the router"
report_line [format "  %-50s %12s %12s" net "before um" "after um"]
foreach name [concat [dict keys $touched] $empty_nets $others] {
    if {![dict exists $lengths $name]} {
        report_line [format "  %-50s %12s %12s  (routing unchanged)" $name - -]
        continue
    }
    report_line [format "  %-50s %12.2f %12.2f%s" $name [dict get $lengths $name before] [dict get $lengths $name after] \
        [expr {[dict exists $touched $name] ? "" : $name in $empty_nets ? "  (removed)" : "  (router)"}]]
}
report_line

report_line "Wire and vias by layer over those nets"
report_line [format "  %-20s %12s %12s %12s" layer before after added]
foreach item [lsort $items] {
    set before [expr {[dict exists $lengths total before $item] ? [dict get $lengths total before $item] : 0}]
    set after [expr {[dict exists $lengths total after $item] ? [dict get $lengths total after $item] : 0}]
    set pattern [expr {[string match "via *" $item] ? "  %-20s %12d %12d %+12d" : "  %-20s %12.2f %12.2f %+12.2f"}]
    report_line [format $pattern [expr {[string match "via *" $item] ? $item : "$item um"}] $before $after [expr {$after - $before}]]
}
report_line

report_line "Cells"
set digest_before [state_digest $cells_before $eco_dir/7_eco_cells_before.txt]
set digest_after [state_digest $cells_after $eco_dir/7_eco_cells_after.txt]
report_line "  instances: [dict size $cells_before] before, [dict size $cells_after] after, fill included"
report_line "  master, place, orientation and placement status of every instance unchanged"
report_line "  sha256 of the instance lists: $digest_before before, $digest_after after"
report_line

report_line "Routing"
report_line "  detailed router markers: $markers ($eco_dir/7_eco_drc.rpt)"
report_line "  nets breaking antenna rules: $antenna_nets ($eco_dir/7_eco_antennas.rpt)"
report_line

report_line "Timing, func mode (before: the flow's SPEF files; after: extracted here)"
report_line [format "  %-58s %-6s %-5s %8s %8s" pin corner check before after]
foreach pin [concat design $watched_after] {
    foreach {corner side} $timing_checks {
        set before [expr {[dict exists $timing_before $pin] ? [dict get $timing_before $pin $corner $side] : ""}]
        set after [dict get $timing_after $pin $corner $side]
        if {$before eq "" && $after eq ""} continue
        report_line [format "  %-58s %-6s %-5s %8s %8s" [expr {$pin eq "design" ? "worst of the design" : $pin}] \
            $corner [expr {$side eq "max" ? "setup" : "hold"}] [slack_text $before] [slack_text $after]]
    }
}
report_line
report_line [format "Run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

set channel [open $eco_dir/metal_eco.rpt w]
puts $channel [join $report_lines \n]
close $channel

# Worst paths through the changed nets
set pins [get_pins -quiet $watched_after]
if {[llength $pins]} {
    foreach {corner side} {slow max fast min} {
        tee -quiet -append -file $eco_dir/metal_eco.rpt \
            [list report_checks -through $pins -path_delay $side -scenes $corner -format full_clock_expanded]
    }
}

if {$markers || $antenna_nets} {
    utl::error FLW 133 "metal ECO: $markers router markers and $antenna_nets antenna nets, see $eco_dir/metal_eco.rpt"
}
utl::info FLW 134 "metal ECO: done, see $eco_dir/metal_eco.rpt"
