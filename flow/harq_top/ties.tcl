# Tie cells shared by up to eight nearby loads
# The floorplan gives every constant pin a tie cell of its own, placed on top of its load.
# The read-out's cache words have no reset, so about 9,000 tie cells sat on their flops and
# left parts of the read-out region too full to legalize (DPL-0017). Once the loads are
# placed, each region's constant pins are gathered again, eight to a tie cell, in placement
# order by pin, with no group reaching over 100 um.

proc harq_share_ties {} {
    set block [ord::get_db_block]
    set column_width [ord::microns_to_dbu 50.0]
    set tie_reach [ord::microns_to_dbu 100.0]
    set loads [dict create]
    set old_ties {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set region [$load getRegion]
            set key [list [$master getName] [$output getMTerm] [expr {$region eq "NULL" ? "" : [$region getName]}]]
            # the pin's own place: a hardened lane's origin stands for every one of its pins
            lassign [$iterm getAvgXY] found x y
            set column [expr {$x / $column_width}]
            dict lappend loads $key [list $column [expr {$column % 2 == 0 ? $y : -$y}] $iterm $x $y]
        }
        lappend old_ties $inst $net
    }

    foreach {inst net} $old_ties {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set created 0
    dict for {key entries} $loads {
        lassign $key master_name mterm region_name
        set master [[ord::get_db] findMaster $master_name]
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
        # groups of up to eight in placement order, none reaching over 100 um from its first
        # pin: sharing by the load instance's origin gave one tie the constant tag pins of
        # all four lanes, over 6,200 um (fourth top pass, runs/top_route.rst)
        set groups {}
        set group {}
        foreach entry $ordered {
            if {[llength $group] > 0} {
                set head [lindex $group 0]
                if {[llength $group] == 8 || abs([lindex $entry 3] - [lindex $head 3])
                        + abs([lindex $entry 4] - [lindex $head 4]) > $tie_reach} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $entry
        }
        if {[llength $group] > 0} { lappend groups $group }
        foreach group $groups {
            set name "tie_shared_$created"
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [$mterm getName]] connect $net
            foreach entry $group {
                [lindex $entry 2] connect $net
            }
            $tie setLocation [lindex $group 0 3] [lindex $group 0 4]
            $tie setPlacementStatus PLACED
            if {$region_name ne ""} {
                set region [$block findRegion $region_name]
                $region addInst $tie
                [lindex [$region getGroups] 0] addInst $tie
            }
            incr created
        }
    }
    utl::info FLW 85 "[expr {[llength $old_ties] / 2}] tie cells replaced by $created shared ones"
}
