# Far sinks of a clock leaf net get buffers of their own
# The tree builder can cluster a leaf net with sinks far from its buffer, which then see
# slow clock edges once routed. clock_span_split looks at one net: if it is a leaf (its
# loads are registers, macros or the builder's dummy loads, which drive nothing)
# and some sinks lie more than `reach` um (Manhattan) from the driver, those sinks are
# grouped by proximity (single link within `reach`), and each group gets a buffer of its
# own at its centre. Run 11's tree left a leaf with sinks 360 um from its buffer (339 ps
# of clock slew at sign-off); run 12's tree put a buffer at the centre of the far half of
# a leaf whose far sinks lay on two sides, 300 um from it (312 ps). New buffers are named
# PREFIX_N and their nets PREFIX_N_net; they and their nets are marked CLOCK by the
# caller's pattern. Where the caller has extracted parasitics, it names the sinks with
# slow clock edges (slow_pins) in place of the distance rule. Returns the number of
# buffers inserted.

proc clock_span_split {net prefix counter_name {reach 250.0} {slow_pins {}} {cell sg13g2_buf_8}} {
    upvar #0 $counter_name counter
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { return 0 }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found driver_x driver_y
    set limit [ord::microns_to_dbu $reach]
    set far {}
    set sinks 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        # a net into clock gates is part of the tree above them, whose balance it keeps
        if {[string match sg13g2_*lgcp* $master]} { return 0 }
        # a span buffer made earlier (the tree stage's or an ECO's) is part of the leaf
        if {[string match *clock_span_* [$inst getName]]} { continue }
        if {[string match sg13g2_*buf* $master] || [string match sg13g2_*inv* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [llength [[$iterm getNet] getITerms]] > 1} { return 0 }
            }
            continue
        }
        incr sinks
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {[llength $slow_pins] > 0} {
            if {[get_full_name $pin] in $slow_pins} { lappend far [list $x $y $pin] }
        } elseif {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
            lappend far [list $x $y $pin]
        }
    }
    if {[llength $far] == 0 || $sinks < 2} { return 0 }
    # single-link groups of the far sinks
    set added 0
    while {[llength $far] > 0} {
        set group [list [lindex $far 0]]
        set rest [lrange $far 1 end]
        set grown 1
        while {$grown} {
            set grown 0
            set left {}
            foreach sink $rest {
                set joined 0
                foreach member $group {
                    if {abs([lindex $sink 0] - [lindex $member 0]) + abs([lindex $sink 1] - [lindex $member 1]) <= $limit} {
                        set joined 1
                        break
                    }
                }
                if {$joined} { lappend group $sink; set grown 1 } else { lappend left $sink }
            }
            set rest $left
        }
        set far $rest
        set x [ord::dbu_to_microns [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]]
        set y [ord::dbu_to_microns [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]]
        set name ${prefix}_[incr counter]
        insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 2}] -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        incr added
    }
    return $added
}
