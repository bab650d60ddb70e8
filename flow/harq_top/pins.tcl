# Pin placement: LLR stream west, decoder east, APB, clock, reset and test south

source [file join [file dirname [info script]] outline.tcl]
set lane_master [[ord::get_db] findMaster harq_lane]
outline_compute [ord::dbu_to_microns [$lane_master getWidth]] [ord::dbu_to_microns [$lane_master getHeight]]
lassign $::outline(die) die_x0 die_y0 die_x1 die_y1

proc bus_bits {name} {
    set bits [lmap port [get_ports -quiet $name] {get_full_name $port}]
    return [lsort -dictionary $bits]
}

proc port_list {names} {
    set result {}
    foreach name $names {
        set bits [bus_bits $name]
        if {[llength $bits] == 0} {
            utl::error FLW 1 "pins.tcl: no port matches $name"
        }
        lappend result {*}$bits
    }
    return $result
}

# Pins go one every four tracks, so that each has room for its via and buffer.
proc place_edge {pins side layer start step} {
    lassign $::outline(die) die_x0 die_y0 die_x1 die_y1
    set position $start
    foreach pin $pins {
        switch $side {
            west  { set location [list $die_x0 $position] }
            east  { set location [list $die_x1 $position] }
            south { set location [list $position $die_y0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# LLR stream, centred on the input side's part of the west edge
set llr_pins [port_list {llr_valid llr_ready llr_first llr_last llr_count llr_data}]
set llr_step 1.92
# LLR pins face the middle of the input region, which takes about the south two thirds of
# the west column (regions.tcl).
set llr_centre [expr {$die_y0 + 0.35 * ($die_y1 - $die_y0)}]
place_edge $llr_pins west Metal3 [expr {$llr_centre - [llength $llr_pins] * $llr_step / 2.0}] $llr_step

# decoder interface, centred on the east edge
set decoder_pins [port_list {dec_req_valid dec_req_ready dec_req_slot dec_valid dec_ready dec_last dec_count dec_data}]
set decoder_step 1.92
set decoder_centre [expr {($die_y0 + $die_y1) / 2.0}]
place_edge $decoder_pins east Metal3 [expr {$decoder_centre - [llength $decoder_pins] * $decoder_step / 2.0}] $decoder_step

# Clock entry at the south-west corner. The pin is on Metal4, the trunk's vertical layer.
set south_step 1.68
set clock_x [expr {[lindex $::outline(core) 0] + 20.16}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $die_y0] -force_to_die_boundary

# reset, APB and test ports east of the clock along the south edge
set south_pins [port_list {rst_n pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr
    test_mode scan_en}]
foreach chain {0 3} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_end [place_edge $south_pins south Metal2 [expr {$clock_x + 4 * $south_step}] $south_step]
if {$south_end > [lindex $::outline(west_box) 2]} {
    utl::error FLW 2 "pins.tcl: south pins run past the west column to x $south_end"
}

# Chains 1 and 2 hold read-out flops, so their ports sit on the south edge of the read-out
# column. Chain 4 + i runs through u_lane<i>: its ports sit under that lane's pins. So no
# chain crosses the die.
set readout_x [expr {[lindex $::outline(east_box) 0] + 20.16}]
place_edge [list "scan_in\[1\]" "scan_out\[1\]" "scan_in\[2\]" "scan_out\[2\]"] south Metal2 $readout_x $south_step

for {set lane 0} {$lane < $::outline(lanes)} {incr lane} {
    set chain [expr {4 + $lane}]
    set x [expr {$::outline(lane_x,$lane) + $::outline(lane_width) / 2.0}]
    place_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south Metal2 $x $south_step
}

# Every port must have a place here, so that the flow's own pin placer moves none.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 3 "pins.tcl: ports without a place: $unplaced"
}
