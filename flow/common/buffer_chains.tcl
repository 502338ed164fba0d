# Buffer chains left by setup repair

# repair_timing can string dozens of single-fanout rebuffer cells on one side path, each
# adding delay, and then fail on that path. Chains of three or more are removed here, and a
# later repair pass sizes the logic without buffering.
proc ::remove_buffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set members [$inst getName] $inst
  }
  dict for {name inst} $members {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $members [$driver getName]]} {
        dict set next [$driver getName] $name
      }
    }
  }

  # Walk each chain from its head
  set heads [dict keys $members]
  foreach following [dict values $next] {
    set heads [lsearch -all -inline -not -exact $heads $following]
  }
  set doomed {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend doomed {*}$chain
    }
  }
  puts "Repair: [llength $doomed] buffers in rebuffer chains of three or more"
  if {[llength $doomed]} {
    # remove_buffers with no argument would strip every buffer, the clock tree too
    remove_buffers {*}[lmap name $doomed {get_cells $name}]
  }
  return [llength $doomed]
}
