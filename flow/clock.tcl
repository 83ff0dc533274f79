# Clock distribution built from placement: trunks, clock gates and leaf trees

set clock_fanout 8
set clock_reach 550.0
set clock_align_group 64
set clock_trunk_step 450.0
set clock_masters [dict create trunk sg13g2_buf_16 upper sg13g2_buf_8 leaf sg13g2_buf_2 align sg13g2_buf_2]
set clock_node_count 0
set clock_inst_count 0
array unset clock_node

proc clock_pin_location {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_node_add {kind x y args} {
    global clock_node clock_node_count
    set id [incr clock_node_count]
    set clock_node($id) [dict create kind $kind x $x y $y role leaf iterm "" gate_top "" \
        children {} chains {} above 0 depth 0 {*}$args]
    return $id
}

proc clock_get {id key} {
    global clock_node
    return [dict get $clock_node($id) $key]
}

proc clock_set {id key value} {
    global clock_node
    dict set clock_node($id) $key $value
}

proc clock_centroid {ids} {
    set xs 0.0
    set ys 0.0
    foreach id $ids {
        set xs [expr {$xs + [clock_get $id x]}]
        set ys [expr {$ys + [clock_get $id y]}]
    }
    return [list [expr {$xs / [llength $ids]}] [expr {$ys / [llength $ids]}]]
}

# Recursive bisection across the longer side into the given number of groups of near-equal size
proc clock_split {ids groups} {
    if {$groups <= 1 || [llength $ids] <= 1} {
        return [list $ids]
    }
    set xs [lmap id $ids {clock_get $id x}]
    set ys [lmap id $ids {clock_get $id y}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? "x" : "y"}]
    set sorted [lsort -real -index 1 [lmap id $ids {list $id [clock_get $id $axis]}]]
    set sorted [lmap pair $sorted {lindex $pair 0}]
    set first [expr {$groups / 2}]
    set cut [expr {int(round([llength $ids] * double($first) / $groups))}]
    return [concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [clock_split [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Tree of buffers over the nodes, fanout at most clock_fanout, built bottom-up. Returns its top.
proc clock_cluster {ids role} {
    global clock_fanout
    set level $ids
    while {1} {
        set groups [expr {([llength $level] + $clock_fanout - 1) / $clock_fanout}]
        set next {}
        foreach group [clock_split $level $groups] {
            set id [clock_node_add buffer {*}[clock_centroid $group] role $role children $group]
            lappend next $id
        }
        set level $next
        set role upper
        if {[llength $level] == 1} {
            return [lindex $level 0]
        }
    }
}

proc clock_distance {first second} {
    return [expr {abs([clock_get $first x] - [clock_get $second x]) + abs([clock_get $first y] - [clock_get $second y])}]
}

# Stages from a node's input to the registers. Each edge gets repeaters where it is longer than the
# reach, and every child of a buffer gets as many buffers on its edge as make its stage count equal
# to its deepest sibling's.
proc clock_settle {id} {
    global clock_reach
    if {[clock_get $id kind] eq "pin"} {
        set top [clock_get $id gate_top]
        if {$top eq ""} {
            return [clock_get $id depth]
        }
        set depth [expr {1 + [clock_settle $top] + [clock_get $top above]}]
        clock_set $id depth $depth
        return $depth
    }
    set needs {}
    foreach child [clock_get $id children] {
        set repeaters [expr {max(0, int(ceil([clock_distance $id $child] / $clock_reach)) - 1)}]
        set depth [expr {[clock_settle $child] + [clock_get $child above]}]
        lappend needs [list $child $depth [expr {$depth + $repeaters}]]
    }
    set deepest [tcl::mathfunc::max {*}[lmap need $needs {lindex $need 2}]]
    set chains {}
    foreach need $needs {
        lassign $need child depth
        dict set chains $child [expr {$deepest - $depth}]
    }
    clock_set $id chains $chains
    clock_set $id depth [expr {1 + $deepest}]
    return [expr {1 + $deepest}]
}

# Plan of a clock net: registers, SRAMs and clock gates, each gate with the plan of its own net.
# Registers beside other sinks are grouped behind a buffer that stands in the place of a clock gate,
# so that they reach the same stage count as the gated registers. Returns the top node.
proc clock_plan_net {net} {
    global clock_align_group clock_leaf_tops
    set registers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set location [clock_pin_location $iterm]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            set top [clock_plan_net [[$inst findITerm GCLK] getNet]]
            lappend others [clock_node_add pin {*}$location iterm $iterm gate_top $top]
        } elseif {[$master isBlock]} {
            lappend others [clock_node_add pin {*}$location iterm $iterm]
        } else {
            lappend registers [clock_node_add pin {*}$location iterm $iterm]
        }
    }
    if {![llength $others]} {
        set top [clock_cluster $registers leaf]
        lappend clock_leaf_tops $top
    } else {
        if {[llength $registers]} {
            set groups [expr {([llength $registers] + $clock_align_group - 1) / $clock_align_group}]
            foreach group [clock_split $registers $groups] {
                set top [clock_cluster $group leaf]
                lappend clock_leaf_tops $top
                lappend others [clock_node_add buffer {*}[clock_centroid $group] role align children [list $top]]
            }
        }
        set top [clock_cluster $others upper]
    }

    # The first buffer below a clock gate sits at the gate, so that the gate drives a stub
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [clock_pin_location $driver] x y
        clock_set $top x $x
        clock_set $top y $y
    }
    return $top
}

proc clock_new_net {} {
    global clock_inst_count
    set net [odb::dbNet_create [ord::get_db_block] clknet_[incr clock_inst_count]]
    $net setSigType CLOCK
    return $net
}

proc clock_new_buffer {master x y prefix input} {
    global clock_inst_count
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master ${prefix}_[incr clock_inst_count]]
    set x [expr {int($x * $dbu) - [$master getWidth] / 2}]
    set y [expr {int($y * $dbu) - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [clock_new_net]
    [$inst findITerm X] connect $output
    return $output
}

# Buffers in a line from one point to another, evenly spaced. Returns the net at the far end.
proc clock_chain {net from_x from_y to_x to_y count master prefix} {
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        if {$count == 1 && hypot($to_x - $from_x, $to_y - $from_y) < 50.0} {
            set fraction 0.5
        }
        set net [clock_new_buffer $master [expr {$from_x + ($to_x - $from_x) * $fraction}] \
            [expr {$from_y + ($to_y - $from_y) * $fraction}] $prefix $net]
    }
    return $net
}

# Buffers evenly spaced along a path of points (x y x y ...). Returns the net at the far end.
proc clock_chain_along {net points count master prefix} {
    set legs {}
    set total 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length]
        set total [expr {$total + $length}]
    }
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$total * $index / ($count + 1)}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 length
            if {$along <= $length || $leg eq [lindex $legs end]} break
            set along [expr {$along - $length}]
        }
        set fraction [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
        set net [clock_new_buffer $master [expr {$x0 + ($x1 - $x0) * $fraction}] \
            [expr {$y0 + ($y1 - $y0) * $fraction}] $prefix $net]
    }
    return $net
}

# Path round a macro to a clock pin on its top or bottom edge from the other side, by the nearer
# end of that edge and clear of the halo, or an empty list where the straight line misses the
# macro. Detailed placement puts the buffers of a straight chain on both sides of the macro and the
# wire between them goes round it: in route-6 the delay line of band A was clocked 0.15 ns after
# its read registers, through a wire of 624 um with 244 ps at its end.
proc clock_macro_detour {inst from_x from_y x y} {
    global macro_halo
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$core xMin] [$core xMax]] {
        expr {$value / double($dbu)}
    }] left bottom right top core_left core_right
    set crosses 0
    for {set step 1} {$step < 20} {incr step} {
        set px [expr {$from_x + ($x - $from_x) * $step / 20.0}]
        set py [expr {$from_y + ($y - $from_y) * $step / 20.0}]
        if {$px > $left && $px < $right && $py > $bottom && $py < $top} {
            set crosses 1
        }
    }
    if {!$crosses || min(abs($y - $top), abs($y - $bottom)) > 1.0} {
        return {}
    }
    set clear [expr {$macro_halo + 5.0}]
    set edge [expr {abs($y - $top) <= 1.0 ? $top + $clear : $bottom - $clear}]
    set best {}
    foreach side [list [expr {$left - $clear}] [expr {$right + $clear}]] {
        set path [list $from_x $from_y $side $from_y $side $edge $x $edge $x $y]
        if {$side > $core_left && $side < $core_right
                && (![llength $best] || [clock_path_length $path] < [clock_path_length $best])} {
            set best $path
        }
    }
    return $best
}

proc clock_path_length {points} {
    set total 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

# Builds a planned node on a net that comes from the given point through the given number of
# buffers on its edge
proc clock_build {id net from_x from_y count} {
    global clock_masters clock_reach
    set x [clock_get $id x]
    set y [clock_get $id y]
    set path [list $from_x $from_y $x $y]
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set master [expr {$length / ($count + 1) > 150.0 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]

    # A macro's clock pin on the far side of the macro is reached round it. Every buffer on that
    # path drives a long wire: with sg13g2_buf_2 the delay line of band A came 0.29 ns after its
    # read registers at global route, with sg13g2_buf_8 0.06 ns before them.
    if {[clock_get $id kind] eq "pin" && $count > 0 && [[[[clock_get $id iterm] getInst] getMaster] isBlock]} {
        set detour [clock_macro_detour [[clock_get $id iterm] getInst] $from_x $from_y $x $y]
        if {[llength $detour]} {
            set path $detour
            set master sg13g2_buf_8
        }
    }
    set net [clock_chain_along $net $path $count $master clkedge]
    if {[clock_get $id kind] eq "pin"} {
        set iterm [clock_get $id iterm]
        $iterm disconnect
        $iterm connect $net
        return
    }
    set top_count [clock_get $id above]
    set net [clock_chain $net $x $y $x $y $top_count sg13g2_buf_2 clkalign]
    set role [clock_get $id role]
    set output [clock_new_buffer [dict get $clock_masters $role] $x $y clk$role $net]
    dict for {child count} [clock_get $id chains] {
        clock_build $child $output $x $y $count
    }
}

# Gated nets below every gate's own pin
proc clock_build_gates {id} {
    if {[clock_get $id kind] eq "pin"} {
        set top [clock_get $id gate_top]
        if {$top ne ""} {
            set inst [[clock_get $id iterm] getInst]
            set net [[$inst findITerm GCLK] getNet]
            lassign [clock_pin_location [$inst findITerm GCLK]] x y
            clock_build $top $net $x $y 0
            clock_build_gates $top
        }
        return
    }
    foreach child [clock_get $id children] {
        clock_build_gates $child
    }
}

# Each clock gate moves to the middle of the pins that it drives, innermost gates first
proc clock_place_gates {net} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            incr moved [clock_place_gates [[$inst findITerm GCLK] getNet]]
            lassign [clock_weighted_centroid [[$inst findITerm GCLK] getNet]] x y weight
            set master [$inst getMaster]
            $inst setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] [expr {int($y * $dbu) - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    return $moved
}

# Middle of the registers and SRAMs below a net, through its clock gates
proc clock_weighted_centroid {net} {
    set xs 0.0
    set ys 0.0
    set weight 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lassign [clock_weighted_centroid [[$inst findITerm GCLK] getNet]] x y count
        } else {
            lassign [clock_pin_location $iterm] x y
            set count 1
        }
        set xs [expr {$xs + $x * $count}]
        set ys [expr {$ys + $y * $count}]
        incr weight $count
    }
    return [list [expr {$xs / $weight}] [expr {$ys / $weight}] $weight]
}

# A clock port's distribution: a trunk from the pin to a hub between the band root gates, and from
# the hub the root gates and one tree over the other gates and registers. The trunk runs east along
# the pin's row, between the pulse tables and the delay lines, and then north or south to the hub.
proc clock_build_port {port trunk_step} {
    global clock_leaf_tops
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set clock_leaf_tops {}
    set top [clock_plan_net $net]

    # Leaf trees all get the deepest one's stage count
    set deepest 0
    foreach leaf $clock_leaf_tops {
        set deepest [expr {max($deepest, [clock_settle $leaf])}]
    }
    set histogram [dict create]
    foreach leaf $clock_leaf_tops {
        clock_set $leaf above [expr {$deepest - [clock_get $leaf depth]}]
        dict incr histogram [clock_get $leaf depth]
    }
    utl::info FLW 80 "$port: [llength $clock_leaf_tops] leaf trees, by stage count: [lsort -stride 2 -integer $histogram]"

    # Hub between the root gates, or at the middle of the tree where there are none
    clock_flatten_top $top rest roots
    set front [clock_cluster $rest upper]
    if {[llength $roots]} {
        lassign [clock_centroid $roots] hub_x hub_y
    } else {
        lassign [clock_centroid [list $front]] hub_x hub_y
    }
    set hub [clock_node_add buffer $hub_x $hub_y role trunk children [concat $roots [list $front]]]
    set depth [clock_settle $hub]

    # Trunk from the pin
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    set east [expr {$hub_x - $pin_x}]
    set north [expr {$hub_y - $pin_y}]
    set count [expr {max(1, int(ceil((abs($east) + abs($north)) / $trunk_step)))}]
    set trunk [clock_chain_path $net $pin_x $pin_y $east $north $count]
    clock_build $hub $trunk $hub_x $hub_y 0
    clock_build_gates $hub
    return [list [expr {$depth + $count}] $count $deepest [llength $roots] [llength $rest]]
}

# Trunk buffers from the pin, east along the pin's row and then north or south to the hub, evenly
# spaced along that path, the first one 10 um from the pin
proc clock_chain_path {net pin_x pin_y east north count} {
    set length [expr {abs($east) + abs($north)}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {10.0 + ($length - 10.0) * $index / $count}]
        if {$along <= abs($east)} {
            set x [expr {$pin_x + ($east >= 0 ? $along : -$along)}]
            set y $pin_y
        } else {
            set x [expr {$pin_x + $east}]
            set y [expr {$pin_y + ($north >= 0 ? 1 : -1) * ($along - abs($east))}]
        }
        set net [clock_new_buffer sg13g2_buf_16 $x $y clktrunk $net]
    }
    return $net
}

# The port net's planned tree, taken apart into its sinks: root gates, other gates and the
# aligned register groups
proc clock_flatten_top {top rest_name roots_name} {
    upvar $rest_name rest
    upvar $roots_name roots
    set rest {}
    set roots {}
    set queue [list $top]
    while {[llength $queue]} {
        set id [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach child [clock_get $id children] {
            if {[clock_get $child kind] eq "pin" || [clock_get $child role] eq "align"} {
                if {[clock_get $child kind] eq "pin" && [clock_get $child gate_top] ne ""
                        && [clock_subtree_has_gate [clock_get $child gate_top]]} {
                    lappend roots $child
                } else {
                    lappend rest $child
                }
            } else {
                lappend queue $child
            }
        }
    }
}

# True where a planned tree drives a clock gate
proc clock_subtree_has_gate {id} {
    if {[clock_get $id kind] eq "pin"} {
        return [expr {[clock_get $id gate_top] ne ""}]
    }
    if {[clock_get $id role] eq "align"} {
        return 0
    }
    foreach child [clock_get $id children] {
        if {[clock_subtree_has_gate $child]} {
            return 1
        }
    }
    return 0
}

# Tree buffers grow until their loads see at most the given slew at the scene: the clock-pin limit
# on leaf nets, the tree limit elsewhere. No buffer gets smaller, so the stage delays that the
# levels balance stay as built.
proc clock_size_buffers {scene pin_limit tree_limit {parasitics placement}} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set grown 0
    foreach pass {1 2} {
        foreach buffer [get_cells -quiet {clktrunk_* clkedge_* clkupper_* clkalign_* clkleaf_* clkport_*}] {
            set master [get_property $buffer ref_name]
            set loads [buffer_load_pins $buffer]
            set limit $tree_limit
            foreach pin $loads {
                if {[get_property $pin is_register_clock]} {
                    set limit $pin_limit
                    break
                }
            }
            set start [lsearch -exact $sizes $master]
            set chosen [lindex $sizes end]
            foreach size [lrange $sizes $start end] {
                replace_cell $buffer $size
                if {[worst_slew $loads $scene] <= $limit} {
                    set chosen $size
                    break
                }
            }
            replace_cell $buffer $chosen
            if {$chosen ne $master} {
                incr grown
            }
        }
        estimate_parasitics -placement
        if {$parasitics ne "placement"} {
            estimate_parasitics -$parasitics
        }
    }
    return $grown
}

# Registers and tree buffers below a clock gate, down to the next gates. Returns an empty list for a
# gate that drives other gates.
proc clock_gate_tree {gate} {
    set registers {}
    set buffers {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {$master eq "sg13g2_slgcp_1"} {
                    return {}
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend buffers $cell
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } elseif {[get_property $pin is_register_clock]} {
                    lappend registers $pin
                }
            }
        }
        set nets $next
    }
    return [list $registers $buffers]
}

# Equal stage counts leave a gate with a few registers, whose stages are light, up to 0.5 ns ahead of
# one with 200, whose stages drive long wires. Each leaf tree that arrives over the given margin
# after the mean of all gated registers gets its buffers above the leaves one size larger, and each that arrives
# more than twice the margin before it gets one more buffer after its gate. Two rounds.
proc clock_trim_branches {corner margin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set trees {}
    foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
        set tree [clock_gate_tree $gate]
        if {[llength $tree] && [llength [lindex $tree 0]]} {
            lappend trees [list $gate {*}$tree]
        }
    }
    set grown 0
    set added 0
    foreach round {1 2} {
        sta::worst_slack_scene [sta::find_scene $corner] max
        set sum 0.0
        set count 0
        set means {}
        foreach tree $trees {
            lassign $tree gate registers buffers
            set arrivals [lmap pin $registers {clock_arrival $pin $corner}]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend means $mean
            set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
            incr count [llength $arrivals]
        }
        set target [expr {$sum / $count}]
        set late 0
        set early 0
        foreach tree $trees mean $means {
            lassign $tree gate registers buffers
            if {$mean > $target + $margin} {
                incr late
                foreach buffer $buffers {
                    if {[llength [get_pins -quiet [buffer_load_pins $buffer] -filter "is_register_clock == 1"]]} continue
                    set master [get_property $buffer ref_name]
                    set larger [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} $master]
                    if {$larger ne $master} {
                        replace_cell $buffer $larger
                        incr grown
                    }
                }
            } elseif {$mean < $target - 2 * $margin} {
                incr early
                set output [get_pins -of_objects $gate -filter "direction == output"]
                set net [get_nets -of_objects $output]
                set box [[sta::sta_to_db_inst $gate] getBBox]
                insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] \
                    -load_pins [get_pins -of_objects $net -filter "direction == input"] \
                    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                    -buffer_name clkalign_trim_$added -net_name clknet_trim_$added
                incr added
            }
        }
        estimate_parasitics -placement
        utl::info FLW 84 [format "branch trim, round %d: mean %.3f ns at the %s corner, %d leaf trees late by over %.2f ns, %d early by over %.2f ns" \
            $round $target $corner $late $margin $early [expr {2 * $margin}]]
    }
    return [list $grown $added]
}
