# Spare cells and the metal revision's tie pairs, fixed in place after scan stitching
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

# Row pieces by height, and what no spare may overlap: macros with their halos and a clearance
# beyond, and the floorplan's blockages
set rows_at [dict create]
set orient_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient_at [$box yMin] [$row getOrient]
}
set spare_obstacles {}
set halo [expr {round(($macro_halo + $spare_macro_clearance) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free x spans of a stack of rows from the given bottom, clear of the obstacles
proc spare_spans {bottom count} {
    global rows_at spare_obstacles row_step
    set spans [dict get $rows_at $bottom]
    for {set level 1} {$level < $count} {incr level} {
        set height [expr {$bottom + $level * $row_step}]
        if {![dict exists $rows_at $height]} {
            return {}
        }
        set common {}
        foreach span $spans {
            foreach piece [dict get $rows_at $height] {
                set low [expr {max([lindex $span 0], [lindex $piece 0])}]
                set high [expr {min([lindex $span 1], [lindex $piece 1])}]
                if {$high > $low} {
                    lappend common [list $low $high]
                }
            }
        }
        set spans $common
    }
    set top [expr {$bottom + $count * $row_step}]
    foreach box $spare_obstacles {
        lassign $box box_low box_bottom box_high box_top
        if {$box_bottom >= $top || $box_top <= $bottom} continue
        set cut {}
        foreach span $spans {
            lassign $span low high
            if {$box_high <= $low || $box_low >= $high} {
                lappend cut $span
                continue
            }
            if {$box_low > $low} {
                lappend cut [list $low $box_low]
            }
            if {$box_high < $high} {
                lappend cut [list $box_high $high]
            }
        }
        set spans $cut
    }
    return $spans
}

# Lower left corner of the free place, in a stack of the given number of rows, that holds the
# given width with its middle nearest to a point
proc spare_stack {x y width count} {
    global rows_at site core row_step dbu
    set origin [$core xMin]
    set best ""
    foreach bottom [dict keys $rows_at] {
        set middle_y [expr {$bottom + $count * $row_step / 2.0}]
        foreach span [spare_spans $bottom $count] {
            lassign $span low high
            set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
            set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site}]
            if {$high - $low < $width} continue
            set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
            set left [expr {min(max($left, $low), $high - $width)}]
            set distance [expr {hypot($left + $width / 2.0 - $x, $middle_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left $bottom]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 100 [format "no free place %.2f um wide in %d rows for spare cells" \
            [expr {double($width) / $dbu}] $count]
    }
    return [lrange $best 1 2]
}

proc spare_place {inst x y} {
    global orient_at spare_fixed
    $inst setOrient [dict get $orient_at $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_fixed $inst
}

proc spare_claim {left bottom right top} {
    global spare_obstacles
    lappend spare_obstacles [list $left $bottom $right $top]
}

set spare_fixed {}
set spare_nets {}

# Metal revision tie pairs
# Synthesis keeps both cells of each bit, and the flow holds them from here on. The pairs go in a
# stack of eight rows, bit 0 at the bottom, at the middle of the read logic that takes the bits.
set revision [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision $bit $side $inst
    }
}
set revision_bits [lsort -integer [dict keys $revision]]
if {$revision_bits ne {0 1 2 3 4 5 6 7} || [llength [concat {*}[dict values $revision]]] != 32} {
    utl::error FLW 101 "the netlist has no tie pair for each of the eight metal revision bits"
}
set xs 0.0
set ys 0.0
set loads 0
set value 0
foreach bit $revision_bits {
    set driven 0
    foreach side {high low} {
        set inst [dict get $revision $bit $side]
        set pin [expr {$side eq "high" ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        lappend spare_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
            set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
            incr driven
            if {$side eq "high"} {
                set value [expr {$value | (1 << $bit)}]
            }
        }
    }
    if {!$driven} {
        utl::error FLW 102 "metal revision bit $bit drives nothing"
    }
}
set high_width [[[dict get $revision 0 high] getMaster] getWidth]
set pair_width [expr {$high_width + [[[dict get $revision 0 low] getMaster] getWidth]}]
lassign [spare_stack [expr {$xs / $loads}] [expr {$ys / $loads}] $pair_width 8] left bottom
foreach bit $revision_bits {
    set y [expr {$bottom + $bit * $row_step}]
    spare_place [dict get $revision $bit high] $left $y
    spare_place [dict get $revision $bit low] [expr {$left + $high_width}] $y
}
spare_claim $left $bottom [expr {$left + $pair_width}] [expr {$bottom + 8 * $row_step}]
utl::info FLW 103 [format "metal revision 0x%02x: tie pairs at (%.2f, %.2f) um, beside %d read gates" \
    $value [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $loads]

# Cluster contents
# Each tie cell drives at most spare_tie_fanout inputs, the Liberty fanout limit, and comes ahead
# of the cells that it ties. The list is then cut into rows of about equal width.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set contents {}
set ties 0
set load $spare_tie_fanout
foreach {name count} $spare_mix {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 104 "no spare master $name"
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    regsub {^sg13g2_(.+)_[0-9]+$} $name {\1} type
    for {set index 0} {$index < $count} {incr index} {
        if {$load + $inputs > $spare_tie_fanout} {
            lappend contents [list tie $ties $tie_master]
            incr ties
            set load 0
        }
        lappend contents [list $type $index $master]
        incr load $inputs
    }
}
set total_width [tcl::mathop::+ {*}[lmap item $contents {[lindex $item 2] getWidth}]]
set cluster_rows {}
set row {}
set width 0
foreach item $contents {
    set item_width [[lindex $item 2] getWidth]
    if {[llength $row] && [llength $cluster_rows] < $spare_cluster_rows - 1
            && $width + $item_width > $total_width / double($spare_cluster_rows)} {
        lappend cluster_rows $row
        set row {}
        set width 0
    }
    lappend row $item
    incr width $item_width
}
lappend cluster_rows $row
set cluster_width [tcl::mathfunc::max {*}[lmap row $cluster_rows {
    tcl::mathop::+ {*}[lmap item $row {[lindex $item 2] getWidth}]
}]]

# Clusters on a grid of at most spare_pitch each way, each at the free place nearest its point
set core_width_dbu [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width_dbu / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil($core_height_dbu / ($spare_pitch * $dbu)))}]
set largest_move 0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $core_width_dbu / $columns}]
        set y [expr {[$core yMin] + ($grid_row + 0.5) * $core_height_dbu / $grid_rows}]
        lassign [spare_stack $x $y $cluster_width $spare_cluster_rows] left bottom
        set largest_move [expr {max($largest_move, hypot($left + $cluster_width / 2.0 - $x,
            $bottom + $spare_cluster_rows * $row_step / 2.0 - $y))}]
        set level 0
        foreach row $cluster_rows {
            set place_x $left
            set place_y [expr {$bottom + $level * $row_step}]
            foreach item $row {
                lassign $item type index master
                if {$type eq "tie"} {
                    set inst [odb::dbInst_create $block $master spare_tie_${column}_${grid_row}_$index]
                    set net [odb::dbNet_create $block spare_low_${column}_${grid_row}_$index]
                    [$inst findITerm [lindex $tie_low 1]] connect $net
                    lappend spare_nets $net
                } else {
                    set inst [odb::dbInst_create $block $master spare_${column}_${grid_row}_${type}_$index]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $net
                        }
                    }
                }
                spare_place $inst $place_x $place_y
                incr place_x [$master getWidth]
            }
            incr level
        }
        spare_claim $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $spare_cluster_rows * $row_step}]
    }
}

# Kept from repair
# global_connect passes over dont_touch cells, so the new cells get their supplies first.
global_connect
foreach inst $spare_fixed {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

set spare_count [expr {$columns * $grid_rows * [tcl::mathop::+ {*}[lmap {name count} $spare_mix {set count}]]}]
utl::info FLW 105 [format "%d spare cells and %d tie cells in %d clusters of %d by %d, %.2f by %.2f um apart; largest move off the grid %.1f um" \
    $spare_count [expr {$columns * $grid_rows * $ties}] [expr {$columns * $grid_rows}] $columns $grid_rows \
    [expr {double($core_width_dbu) / $columns / $dbu}] [expr {double($core_height_dbu) / $grid_rows / $dbu}] \
    [expr {$largest_move / $dbu}]]

# Spare and revision cells with their places and connections, and the pins on their nets, to
# compare after the repairs
proc spare_state {} {
    global spare_fixed spare_nets
    set state {}
    foreach inst $spare_fixed {
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] \
            [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]}]]
    }
    foreach net $spare_nets {
        lappend state [list [$net getName] [$net isDoNotTouch] \
            [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]]
    }
    return $state
}
set spare_placed [spare_state]
