# Slew on the clock network against the SDC's -clock_path limit, in every mode and corner that sign-off timed
# openroad -exit scripts/clock_path_slew.tcl, from the project root, with
#   CLOCK_SLEW_DIRS  sign-off output folders, one for each level
#   CLOCK_SLEW_WORK  folder for the logs of each corner (default build/flat_checks/clock_slew)
#   CLOCK_SLEW_CSV   table of the pins over the limit (optional)

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set work [file normalize [setting CLOCK_SLEW_WORK build/flat_checks/clock_slew]]
file mkdir $work

# One corner of one folder
# Each mode and corner runs in its own OpenROAD session, since a session holds one
# database. The session loads the corner as sign-off's own sta.tcl does and prints a
# result line, one "over:" line for each pin over the limit and "unlimited:"
# lines for clocks that have no limit.
if {[setting CLOCK_SLEW_RUN ""] ne ""} {
  set script [setting CLOCK_SLEW_RUN ""]
  set corner [file tail [file dirname $script]]
  set mode [file tail [file dirname [file dirname $script]]]
  set dir [file dirname [file dirname [file dirname [file dirname $script]]]]
  set label "[file tail $dir] $mode $corner"

  proc stop {message} {
    puts "FAIL: $::label: $message"
    exit 1
  }

  # sign-off's settings of this corner
  set settings [interp create -safe]
  $settings eval {namespace eval ::so {}}
  if {[catch {open $script} handle]} { stop "cannot read $script" }
  set lines [split [read $handle] \n]
  close $handle
  # the file of SDC procedures that the script sources before the SDCs, by the
  # variable that its first source line names
  set procs_name ""
  foreach line $lines {
    if {[regexp {^source \$::so::(\w+)\s*$} $line -> procs_name]} { break }
  }
  if {$procs_name eq ""} { stop "$script sources no file through a ::so:: variable" }
  set names [list odb libs spef sdc vars root $procs_name]
  foreach line $lines {
    if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $names && [catch {$settings eval $line}]} {
      stop "cannot read '$line' in $script"
    }
  }
  foreach name $names {
    if {![$settings eval [list info exists ::so::$name]]} { stop "$script sets no ::so::$name" }
    set so($name) [$settings eval [list set ::so::$name]]
  }
  set so(procs) $so($procs_name)

  # Sign-off ran in a folder that may have moved since, so its own files are
  # taken from this folder by their place in it.
  if {[lrange [file split $so(odb)] end-1 end] ne {layout final.odb}} { stop "$script reads $so(odb), not layout/final.odb" }
  set origin [file dirname [file dirname $so(odb)]]
  if {$so(spef) ne "$origin/parasitics/$corner.spef"} { stop "$script reads parasitics '$so(spef)', not parasitics/$corner.spef" }
  set odb $dir/layout/final.odb
  set spef $dir/parasitics/$corner.spef
  set libs [lmap lib $so(libs) {
    expr {[string first $origin/ $lib] == 0 ? "$dir/[string range $lib [string length $origin/] end]" : $lib}
  }]
  set sdcs [lmap file $so(sdc) { file join $so(root) $file }]
  foreach file [concat $libs [list $odb $spef $so(procs)] $sdcs] {
    if {![file readable $file]} { stop "cannot read $file" }
  }

  proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }

  # load as sign-off does
  set here [pwd]
  if {[catch {
    suppress_message STA 1212
    foreach lib $libs { read_liberty $lib }
    read_db $odb
    read_parasitics $spef
    source $so(procs)
    set ::clock_tree_built 1
    dict for {name value} $so(vars) { set ::$name $value; set ::env($name) $value }
    cd $so(root)
    foreach file $sdcs { source $file }
    cd $here
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef
  } message]} {
    stop "cannot load the corner: $message"
  }
  set_cmd_units -time ns -capacitance fF

  # clock-path limits as the timer holds them
  # The limits are read back with write_sdc, so that a later command that changed
  # one counts. Any set_max_transition line of another form stops the run.
  set constraints $work/[string map {" " _} $label].sdc
  write_sdc -no_timestamp -digits 6 $constraints
  set limits {}
  set handle [open $constraints]
  foreach line [split [read $handle] \n] {
    if {![string match set_max_transition* $line]} continue
    if {[regexp {^set_max_transition [0-9.]+ \[(current_design|get_ports \{[^{}]+\}|get_pins \{[^{}]+\}|get_cells \{[^{}]+\})\]$} $line]} continue
    if {![regexp {^set_max_transition -(clock|data)_path( -(rise|fall))? ([0-9.]+) \[get_clocks \{([^{}]+)\}\]$} \
          $line -> path - edge value clocks]} {
      stop "cannot parse '$line' in $constraints"
    }
    if {$path eq "data"} continue
    foreach clock $clocks {
      foreach edge [expr {$edge eq "" ? {rise fall} : $edge}] { dict set limits $clock $edge $value }
    }
  }
  close $handle

  # pins of the clock network
  # The timer's clock network runs from each clock's source through wires, buffers,
  # inverters, clock gates and other combinational cells, and ends at the clock pins of
  # registers and macros. It follows the mode's case analysis.
  set pins {}
  foreach instance [concat [list [sta::top_instance]] [sta::network_leaf_instances]] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[sta::is_clock $pin]} { lappend pins $pin }
    }
    $iterator finish
  }
  if {![llength $pins]} { stop "no pin on a clock network" }

  # The database's CLOCK nets are what the flow marked, and are only compared.
  set timer_nets {}
  foreach pin $pins {
    if {[$pin net] ne "NULL"} { dict set timer_nets [sta::get_full_name [$pin net]] 1 }
  }
  set marked 0
  set differ 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr marked
    if {![dict exists $timer_nets [string map {\\ {}} [$net getName]]]} { incr differ }
  }
  puts "clock nets: [dict size $timer_nets] in the timer's clock network, $marked of type CLOCK in the database, $differ of these outside it"

  # judge
  set judged 0
  set unlimited {}
  set worst {}
  set over 0
  foreach pin $pins {
    set name [sta::get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} { stop "$name is on a clock network but no clock reaches it" }
    foreach clock $clocks {
      if {![dict exists $limits $clock]} { dict incr unlimited $clock }
    }
    set closest {}
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      foreach clock $clocks {
        if {![dict exists $limits $clock $edge]} continue
        set limit [dict get $limits $clock $edge]
        if {![llength $closest] || $limit - $slew < [lindex $closest 0]} {
          set closest [list [expr {$limit - $slew}] $name $edge $slew $limit $clock]
        }
      }
    }
    if {![llength $closest]} continue
    incr judged
    if {![llength $worst] || [lindex $closest 0] < [lindex $worst 0]} { set worst $closest }
    if {[lindex $closest 0] < 0} {
      incr over
      puts [format "over: %s,%s,%.4f,%.4f,%s" {*}[lrange $closest 1 end]]
    }
  }

  dict for {clock count} $unlimited {
    puts "unlimited: $clock has no -clock_path limit in mode $mode, $count of its pins not judged"
  }
  if {!$judged} {
    puts "clock_path_slew: $label: no -clock_path limit, nothing judged ([llength $pins] clock network pins)"
    exit 0
  }
  lassign $worst margin name edge slew limit
  puts [format "clock_path_slew: %s: %d pins judged, worst %s %.3f ns (%s) against %.3f ns, %d over" \
    $label $judged $name $slew $edge $limit $over]
  exit 0
}

# every folder, mode and corner
set failures 0
set rows {}
set runs 0
foreach dir [setting CLOCK_SLEW_DIRS ""] {
  if {![file isdirectory $dir]} {
    puts "FAIL: no sign-off folder $dir (make signoff writes it)"
    incr failures
    continue
  }
  set scripts [lsort [glob -nocomplain -types f -directory $dir timing/*/*/sta.tcl]]
  if {![llength $scripts]} {
    puts "FAIL: cannot read sign-off folder $dir, which holds no timing/<mode>/<corner>/sta.tcl"
    incr failures
    continue
  }
  puts "clock_path_slew: folder $dir, [llength $scripts] modes and corners"
  foreach script $scripts {
    set corner [file tail [file dirname $script]]
    set mode [file tail [file dirname [file dirname $script]]]
    set label "[file tail $dir] $mode $corner"
    set log $work/[string map {" " _} $label].log
    set ::env(CLOCK_SLEW_RUN) [file join [pwd] $script]
    set ::env(CLOCK_SLEW_WORK) $work
    catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [file normalize [info script]] > $log 2>@1}
    incr runs

    if {[catch {open $log} handle]} {
      puts "FAIL: $label: no log of the run ($log)"
      incr failures
      continue
    }
    set text [read $handle]
    close $handle
    set result 0
    foreach line [split $text \n] {
      if {[regexp {^FAIL: } $line]} {
        puts $line
        incr failures
        set result 1
      } elseif {[regexp {^clock_path_slew: } $line]} {
        puts $line
        set result 1
      } elseif {[regexp {^unlimited: (.*)$} $line -> message]} {
        puts "FAIL: $label: $message"
        incr failures
      } elseif {[regexp {^over: (.*)$} $line -> fields]} {
        lassign [split $fields ,] name edge slew limit clock
        puts "FAIL: $label: $name $edge slew $slew ns over $limit ns ($clock)"
        lappend rows [list [file tail $dir] $mode $corner $name $edge $slew $limit $clock]
      }
    }
    if {!$result} {
      puts "FAIL: $label: the run ended without a result, see $log"
      incr failures
    }
  }
}
unset -nocomplain ::env(CLOCK_SLEW_RUN)

if {![llength [setting CLOCK_SLEW_DIRS ""]]} {
  puts "FAIL: CLOCK_SLEW_DIRS names no sign-off folder"
  incr failures
}

set csv [setting CLOCK_SLEW_CSV ""]
if {$csv ne ""} {
  set handle [open $csv w]
  puts $handle "folder,mode,corner,pin,edge,slew_ns,limit_ns,clock"
  foreach row $rows { puts $handle [join $row ,] }
  close $handle
}

if {$failures || [llength $rows]} {
  puts [format "clock_path_slew: FAIL, %d pins over the clock-path limit and %d other faults in %d modes and corners" \
    [llength $rows] $failures $runs]
  exit 1
}
puts "clock_path_slew: PASS, $runs modes and corners"
