# Antenna diodes of the ECO stages

# eco_place_diodes REPORT: a diode beside each gate that the check_antennas REPORT marks
# VIOLATED, on its net; returns the nets that got one. Clock nets stay as built.
set ::eco_diodes 0
proc eco_place_diodes {block report_file} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set report [open $report_file]
    set net_name ""
    set pin_name ""
    set gates [dict create]
    while {[gets $report line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} { continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} { continue }
        if {[string match *VIOLATED* $line] && $pin_name ne ""} {
            dict set gates $pin_name $net_name
        }
    }
    close $report
    set diodes 0
    set kept_clock 0
    set nets [dict create]
    dict for {pin_name net_name} $gates {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin_name]]
        }
        if {$iterm eq "NULL"} {
            utl::warn FLW 95 "eco: antenna pin $pin_name is not in the database"
            continue
        }
        if {[[$iterm getNet] isDoNotTouch]} {
            incr kept_clock
            continue
        }
        set gate [$iterm getInst]
        # an earlier ECO on the source may have used the name already
        while {[$block findInst eco_antenna_diode_[incr ::eco_diodes]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$::eco_diodes]
        incr diodes
        set box [$gate getBBox]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    puts "eco: $diodes antenna diodes at [dict size $gates] reported gates, $kept_clock on clock nets left as built"
    return $nets
}
