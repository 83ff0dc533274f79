# Spare cells, metal revision ties, rows and cell counts of one database (run by scripts/report_spares)
source flow/setup.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "dbu $dbu"
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Grid and mix that the flow's settings ask for
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
puts "grid $columns $grid_rows $spare_reach $spare_share $spare_tie_fanout"
foreach {name count} $spare_mix {
    puts "mix $name $count"
}

# Rows, blockages and macros with their halos
foreach row [$block getRows] {
    set box [$row getBBox]
    puts "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set halo [expr {round($macro_halo * $dbu)}]

# Cells by kind
set kinds [dict create counted 0 fill 0 tie 0 tree 0 spare 0]
set watched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts "keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
        continue
    }
    set type [$master getType]
    if {[string match spare_* $name]} {
        lappend watched $inst
        if {![string match spare_tie_* $name]} {
            dict incr kinds spare
            continue
        }
    } elseif {[string match u_revision.* $name] && [$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        lappend watched $inst
    }
    if {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        dict incr kinds fill
    } elseif {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        dict incr kinds tie
    } elseif {[regexp {^clk(trunk|edge|upper|align|leaf|port)_} $name]} {
        dict incr kinds tree
    } else {
        dict incr kinds counted
    }
}
dict for {kind count} $kinds {
    puts "cells $kind $count"
}

# Watched cells with their pins, and the pins on each of their signal nets
set nets [dict create]
foreach inst $watched {
    set box [$inst getBBox]
    puts "cell [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts "pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [[$iterm getMTerm] getSigType] $net_name"
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets $net_name $net
        }
    }
}
dict for {name net} $nets {
    puts "net $name [$net isDoNotTouch]"
    foreach iterm [$net getITerms] {
        puts "netpin $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        puts "netpin $name [$term getName]"
    }
}
puts "end"
