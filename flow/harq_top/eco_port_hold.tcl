# Timing ECO of eco.tcl with more hold margin on the LLR inputs
# The LLR inputs' budgets count from the mean clock arrival of the registers, and flat
# timing takes that mean over the lanes' registers too. On the fourteenth pass it read
# -0.065 ns of hold at llr_data[9] at the fast corner, where the top with the lane views
# read +0.018 ns. Before the hold repair of eco.tcl, each LLR input gets a second minimum
# delay ECO_PORT_HOLD below the first, from the same reference pin, so that the repair
# adds that much delay on those paths. eco.tcl itself is left as the earlier rounds ran it.

rename repair_timing eco_stock_repair_timing

proc repair_timing {args} {
    if {[lsearch -exact $args -hold] >= 0} {
        set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
        if {$reference eq ""} {
            error "eco_port_hold: no reference pin of clk"
        }
        set_input_delay -clock clk -min -add_delay -reference_pin [get_pins [get_full_name $reference]] \
            [expr {-$::env(ECO_PORT_HOLD)}] [get_ports {llr_valid llr_data[*] llr_first llr_last llr_count[*]}]
        puts "eco: LLR inputs held to $::env(ECO_PORT_HOLD) ns more hold margin"
    }
    uplevel 1 [list eco_stock_repair_timing {*}$args]
}

source [file join [file dirname [info script]] eco.tcl]
