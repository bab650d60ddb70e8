# Read-back of the hand-off views as the chip would read them, one corner a session
# The kit's LEFs, the lane's LEF and Liberty and the top's netlist, SPEF and functional
# SDC; run from the project root, where the SDC finds the files that it sources.

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# a read that stops with an error fails the check
proc checked {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: $message"
    }
}

# worst slack of the paths from or to a port group
proc port_slack {direction ports side} {
    set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "no path" }
    return [format "%.3f ns" [get_property [lindex $paths 0] slack]]
}

# An error that no check above foresaw is a failure too.
if {[catch {
    set views [file normalize $::env(VIEWS_DIR)]
    set corner $::env(VIEWS_CORNER)
    set platform $::env(PLATFORM_DIR)

    set cell_suffixes {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
    if {![dict exists $cell_suffixes $corner]} {
        fail "unknown corner $corner"
    }

    set inputs [list \
        $platform/lef/sg13g2_tech.lef \
        $platform/lef/sg13g2_stdcell.lef \
        $platform/lib/sg13g2_stdcell_[dict get $cell_suffixes $corner].lib \
        $views/harq_lane/harq_lane.lef \
        $views/harq_lane/harq_lane_$corner.lib \
        $views/harq_top/harq_top.v \
        $views/harq_top/harq_top_$corner.spef \
        $views/harq_top/harq_top_func.sdc]
    foreach path $inputs {
        if {![file readable $path] || [file size $path] == 0} {
            fail "missing or empty view $path"
        }
    }
    lassign $inputs tech_lef cell_lef cell_lib lane_lef lane_lib top_netlist top_spef top_sdc

    # physical views
    checked "read $tech_lef" { read_lef $tech_lef }
    checked "read $cell_lef" { read_lef $cell_lef }
    checked "read $lane_lef" { read_lef $lane_lef }
    set lane_master [[ord::get_db] findMaster harq_lane]
    if {$lane_master eq "NULL"} {
        fail "$lane_lef has no macro harq_lane"
    }
    set lef_pins {}
    foreach mterm [$lane_master getMTerms] {
        lappend lef_pins [$mterm getName]
    }
    if {[$lane_master getWidth] == 0 || [$lane_master getHeight] == 0} {
        fail "$lane_lef gives harq_lane no size"
    }

    # timing views; the lane's LEF and Liberty must name the same pins, supplies included,
    # since write_timing_model gives VDD and VSS as plain pins
    checked "read $cell_lib" { read_liberty $cell_lib }
    checked "read $lane_lib" { read_liberty $lane_lib }
    set lane_cell [get_lib_cells -quiet */harq_lane]
    if {[llength $lane_cell] != 1} {
        fail "$lane_lib has no cell harq_lane"
    }
    set lib_pins {}
    set ports [$lane_cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port has_members]} {
            set members [$port member_iterator]
            while {[$members has_next]} { lappend lib_pins [[$members next] name] }
            $members finish
        } else {
            lappend lib_pins [$port name]
        }
    }
    $ports finish
    set lef_only [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
    set lib_only [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
    if {[llength $lef_only] || [llength $lib_only]} {
        fail "lane LEF and Liberty disagree: LEF only [lrange $lef_only 0 4], Liberty only [lrange $lib_only 0 4]"
    }
    puts "readback: harq_lane [llength $lef_pins] pins in LEF and Liberty"

    # netlist and link
    checked "read $top_netlist" { read_verilog $top_netlist }
    checked "link harq_top" { link_design harq_top }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "link gave no design"
    }

    # every instance bound to a LEF master and, fillers aside, to a Liberty cell
    set unbound {}
    set untimed {}
    set instances 0
    set lane_copies 0
    foreach inst [$block getInsts] {
        incr instances
        set master [$inst getMaster]
        if {$master eq "NULL"} {
            lappend unbound [$inst getName]
            continue
        }
        if {[$master getName] eq "harq_lane"} { incr lane_copies }
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] != 1 || [get_property $cell liberty_cell] eq ""} {
            lappend untimed [$inst getName]
        }
    }
    if {[llength $unbound]} {
        fail "[llength $unbound] instances bound to no master, first [lrange $unbound 0 4]"
    }
    if {[llength $untimed]} {
        fail "[llength $untimed] instances without a Liberty cell, first [lrange $untimed 0 4]"
    }
    if {$lane_copies != 4} {
        fail "$lane_copies copies of harq_lane in the netlist, 4 expected"
    }
    puts "readback: $instances instances linked, each bound to a master and a Liberty cell ($lane_copies of harq_lane)"

    # parasitics, then the functional constraints against the built tree
    checked "read $top_spef" { read_spef $top_spef }
    # A driver whose net has no load (an unread port, the tree builder's dummy clock loads)
    # has no wire to extract; every other driver must be annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no count: $annotation"
    }
    set listed 0
    set unloaded 0
    set missing {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        incr listed
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} {
            fail "report_parasitic_annotation names $name, which is no pin or port"
        }
        set net [$term getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
            }
        }
        if {$loads == 0} {
            incr unloaded
        } else {
            lappend missing $name
        }
    }
    if {$listed != $unannotated + $partial} {
        fail "report_parasitic_annotation listed $listed drivers for [expr {$unannotated + $partial}]"
    }
    puts "readback: [llength $missing] unannotated nets with loads, $partial partially annotated; $unloaded drivers without a load have no parasitics"
    if {[llength $missing] || $partial > 0} {
        fail "[expr {[llength $missing] + $partial}] nets without full parasitics in [file tail $top_spef], first [lrange $missing 0 4]"
    }

    set ::clock_tree_built 1
    checked "read $top_sdc" { read_sdc $top_sdc }
    set_propagated_clock [all_clocks]

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "readback: %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
        $corner $setup $setup_tns $hold $hold_tns]
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end

    # port groups against their budgets, as the SDC sets them
    foreach {group direction names} {
        llr_in   from {llr_valid llr_data[*] llr_first llr_last llr_count[*]}
        llr_out  to   {llr_ready}
        dec_in   from {dec_req_valid dec_req_slot[*] dec_ready}
        dec_out  to   {dec_req_ready dec_valid dec_data[*] dec_last dec_count[*]}
        apb_in   from {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}
        apb_out  to   {prdata[*] pready pslverr}
        resets   from {rst_n presetn}
    } {
        set ports [get_ports $names]
        puts "readback: $corner port $group setup [port_slack $direction $ports max], hold [port_slack $direction $ports min]"
    }
    puts "readback: PASS $corner (views read, linked and annotated; slack reported, not judged)"
} message]} {
    fail $message
}
