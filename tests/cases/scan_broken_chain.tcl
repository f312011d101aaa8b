# Bad input for the scan shift check, one chain of a stitched database broken
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chain [expr { [info exists ::env(SCAN_CHAIN)] ? $::env(SCAN_CHAIN) : 5 }]

# chain order from the port, through buffers and the test_mode gate
proc next_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|AND2)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}

proc chain_flops { chain } {
  set flops {}
  set flop [next_flop [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  while { $flop != "NULL" && $flop ni $flops } {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flops
}

# A synchronizer first stage is looked for from the given chain on.
set flops [chain_flops $chain]
set middle [expr { [llength $flops] / 2 }]
if { $::env(SCAN_BREAK) == "sync_end" } {
  set middle -1
  for { set tries 0 } { $tries < 16 && $middle < 0 } { incr tries } {
    set flops [chain_flops $chain]
    set middle [lsearch -glob [lmap flop $flops { $flop getName }] {u_*sync*.stage1*}]
    if { $middle < 0 } {
      set chain [expr { ($chain + 1) % 16 }]
    }
  }
  if { $middle < 0 } {
    error "no chain holds a synchronizer first stage"
  }
}
set victim [lindex $flops $middle]
puts "chain $chain holds [llength $flops] flops, broken at [$victim getName]"

switch $::env(SCAN_BREAK) {
  open {
    # SI back on the flop's own QN, as before the stitch
    set scan_input [$victim findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$victim findITerm QN] getNet]
  }
  skip {
    # two flops left out, each holding its own value as before the stitch
    set follower [[lindex $flops [expr { $middle + 2 }]] findITerm SI]
    set feed [[$victim findITerm SI] getNet]
    $follower disconnect
    $follower connect $feed
    foreach flop [lrange $flops $middle [expr { $middle + 1 }]] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect [[$flop findITerm QN] getNet]
    }
  }
  sync_end {
    # a synchronizer first stage taken out of the chain and put at its end
    set follower [[lindex $flops [expr { $middle + 1 }]] findITerm SI]
    set feed [[$victim findITerm SI] getNet]
    $follower disconnect
    $follower connect $feed
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail [$port getNet]
    $port disconnect
    set scan_input [$victim findITerm SI]
    $scan_input disconnect
    $scan_input connect $tail
    $port connect [[$victim findITerm QN] getNet]
  }
  default {
    error "SCAN_BREAK must be open, skip or sync_end"
  }
}
write_db $::env(SCAN_BROKEN_ODB)
