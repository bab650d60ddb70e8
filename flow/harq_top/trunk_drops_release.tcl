# Drops held by trunk_drops.tcl back as routed wires, once the detailed route is done
eco_release_held_nets [ord::get_db_block]
