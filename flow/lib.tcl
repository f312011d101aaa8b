# Haddock-OBR flow checks

namespace eval obr {
  variable failures 0
  variable unmatched {}
  variable exceptions {}
  variable calls {}
}

proc obr::fail { message } {
  variable failures
  incr failures
  puts "CHECK FAIL: $message"
}

proc obr::pass { message } {
  puts "CHECK PASS: $message"
}

# Object queries that report each pattern that finds nothing. Options and
# their values are passed through unchanged.
proc obr::watch_queries {} {
  foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$command ::obr::real_$command
    proc ::$command { args } "obr::query $command \$args"
  }
}

proc obr::query { command arguments } {
  variable unmatched
  set options {}
  set patterns {}
  for { set i 0 } { $i < [llength $arguments] } { incr i } {
    set word [lindex $arguments $i]
    if { $word in {-filter -of_objects -hierarchical_separator -corner -hsc} } {
      lappend options $word [lindex $arguments [incr i]]
    } elseif { [string match -* $word] } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if { "-quiet" in $options } {
    return [::obr::real_$command {*}$arguments]
  }
  foreach pattern $patterns {
    if { [llength [::obr::real_$command -quiet {*}$options $pattern]] == 0 } {
      lappend unmatched "$command $options $pattern"
    }
  }
  return [::obr::real_$command {*}$arguments]
}

# Exceptions, kept with the SDC line that set them
proc obr::watch_exceptions {} {
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename ::$command ::obr::real_$command
    proc ::$command { args } "obr::exception $command \$args"
  }
}

proc obr::exception { command arguments } {
  variable exceptions
  set frame [info frame -2]
  set where "[file tail [expr { [dict exists $frame file] ? [dict get $frame file] : {?} }]]:[expr { [dict exists $frame line] ? [dict get $frame line] : {?} }]"
  set ends {}
  for { set i 0 } { $i < [llength $arguments] } { incr i } {
    set word [lindex $arguments $i]
    if { $word in {-from -to -through} } {
      lappend ends $word [lindex $arguments [incr i]]
    }
  }
  variable calls
  set key "$where $command"
  dict incr calls $key
  lappend exceptions [list "$where (call [dict get $calls $key])" $command $ends]
  return [::obr::real_$command {*}$arguments]
}

proc obr::check_queries { mode } {
  variable unmatched
  if { [llength $unmatched] } {
    foreach query $unmatched {
      obr::fail "$mode: '$query' matches nothing"
    }
  } else {
    obr::pass "$mode: every query of the SDC matches"
  }
}

# Number of paths that each exception covers, one line a record
proc obr::count_exception_paths { mode file } {
  variable exceptions
  set out [open $file w]
  foreach exception $exceptions {
    lassign $exception where command ends
    # A false path's own paths are found only among the unconstrained ones.
    set unconstrained [expr { $command == "set_false_path" ? "-unconstrained" : "" }]
    if { [catch { find_timing_paths {*}$ends {*}$unconstrained -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint } paths] } {
      puts "Exception at $where: $paths"
      set paths {}
    }
    puts $out [list $where $command [llength $paths]]
  }
  close $out
}

# An exception passes if it covers paths in any mode.
proc obr::check_exception_paths { files } {
  set covered {}
  foreach file $files {
    if { ![file exists $file] } {
      obr::fail "no exception record $file"
      continue
    }
    set in [open $file]
    while { [gets $in line] >= 0 } {
      lassign $line where command count
      dict incr covered "$where $command" $count
    }
    close $in
  }
  set empty 0
  dict for {exception count} $covered {
    if { $count == 0 } {
      obr::fail "exception at $exception covers no path in any mode"
      incr empty
    }
  }
  if { !$empty } {
    obr::pass "all [dict size $covered] exceptions cover paths"
  }
}

# In shift, the clock gates' test enables hang off scan_en, whose paths are
# false, so they are the only endpoints that may stand unconstrained there.
proc obr::check_timing_setup { mode } {
  set errors {}
  set static_enables 0
  foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if { $mode == "shift" && [string match "*unconstrained endpoints*" [lindex $error 0]] } {
      set gate_enables [lmap pin $objects { expr { [string match */SE $pin]
        && [string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? $pin : [continue] } }]
      set static_enables [llength $gate_enables]
      set objects [lmap pin $objects { expr { $pin in $gate_enables ? [continue] : $pin } }]
      if { ![llength $objects] } {
        continue
      }
      set error [list "[llength $objects] unconstrained endpoints besides the clock gates' test enables."]
    }
    lappend errors [list [lindex $error 0] {*}$objects]
  }
  foreach error $errors {
    set objects [lrange $error 1 end]
    obr::fail "$mode: [lindex $error 0] [lrange $objects 0 9][expr { [llength $objects] > 10 ? { ...} : {} }]"
  }
  if { ![llength $errors] } {
    set note [expr { $static_enables ? ", beside $static_enables static clock-gate test enables" : "" }]
    obr::pass "$mode: no unconstrained endpoint, unclocked register or loop$note"
  }
}

# Every path between clocks that are not timed together must end in a
# set_max_delay.
proc obr::check_crossing_bounds { mode related } {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set open 0
  foreach from $clocks {
    foreach to $clocks {
      if { $from == $to } {
        continue
      }
      if { $from in $related && $to in $related } {
        continue
      }
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
      foreach path $paths {
        if { ![$path is_path_delay] } {
          incr open
          if { $open <= 10 } {
            obr::fail "$mode: $from to $to reaches [get_full_name [$path pin]] without a set_max_delay"
          }
        }
      }
    }
  }
  if { $open == 0 } {
    obr::pass "$mode: every crossing path is bounded"
  } elseif { $open > 10 } {
    obr::fail "$mode: [expr { $open - 10 }] more crossing paths without a set_max_delay"
  }
}

proc obr::check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      obr::fail "macro $name is not placed"
      incr bad
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      obr::fail "macro $name lies outside the core"
      incr bad
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      obr::fail "macro $name is off the manufacturing grid"
      incr bad
    }
    if { [$inst getOrient] ni {R0 MY MX R180} } {
      obr::fail "macro $name is turned to [$inst getOrient]"
      incr bad
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] } {
        obr::fail "macro $name sits on row [$row getName]"
        incr bad
        break
      }
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    set box [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set other [[lindex $macros $j] getBBox]
      if { [$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin] } {
        obr::fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr bad
      }
    }
  }
  if { !$bad } {
    obr::pass "[llength $macros] macros placed legally"
  }
}

# Cells that placement adds are joined to the supplies only by a later
# global_connect, so the rules stored with the grid are applied first.
proc obr::check_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set bad 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      obr::fail "supply net $net_name is missing"
      incr bad
      continue
    }
    if { ![$net isSpecial] || [llength [$net getSWires]] == 0 } {
      obr::fail "supply net $net_name has no grid"
      incr bad
    }
    if { [llength [$net getBTerms]] == 0 } {
      obr::fail "supply net $net_name has no block pin"
      incr bad
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr loose
        if { $loose <= 10 } {
          obr::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if { $loose > 10 } {
    obr::fail "[expr { $loose - 10 }] more supply pins are not connected"
  }
  if { !$bad && !$loose } {
    obr::pass "every supply pin is on VDD or VSS, and both have a grid and pins"
  }
}

proc obr::finish {} {
  variable failures
  if { $failures } {
    utl::error FLW 930 "$failures flow checks failed."
  }
  puts "All flow checks passed."
}
