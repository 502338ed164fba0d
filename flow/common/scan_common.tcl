# Scan helpers

namespace eval scan {}

# Plain name of a database instance, without the escapes before brackets
proc scan::plain_name {name} {
  return [string map {\\ {}} $name]
}

# Instance paths of the named modules, from the hierarchical netlist of synthesis.
# Slang names every elaborated module MODULE$PATH, so the part before $ is the RTL module.
proc scan::module_paths {netlist top modules} {
  set children [dict create]
  set current ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
      set current $name
      dict set children $current {}
    } elseif {[string match "endmodule*" $line]} {
      set current ""
    } elseif {$current ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> master instance]} {
      dict lappend children $current [list $master $instance]
    }
  }
  close $file

  if {![dict exists $children $top]} {
    utl::error FLW 3 "module $top not found in $netlist"
  }
  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    foreach child [dict get $children $module] {
      lassign $child master instance
      if {![dict exists $children $master]} {
        continue
      }
      set child_path [string trimleft "$path/$instance" /]
      regexp {^(?:\$paramod\\)?([^$\\]+)} $master -> base
      if {$base in $modules} {
        lappend found $child_path
      }
      lappend pending [list $master $child_path]
    }
  }
  return $found
}

# Flops whose D input comes from outside their own synchronizer
proc scan::plain_first_stages {block netlist modules} {
  set first {}
  foreach path [module_paths $netlist $::env(DESIGN_NAME) $modules] {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match "$path/*" [plain_name [$inst getName]]] && [$inst findITerm D] ne "NULL"} {
        lappend members $inst
      }
    }
    set stages 0
    foreach inst $members {
      set net [[$inst findITerm D] getNet]
      set inside 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] in $members} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend first [$inst getName]
        incr stages
      }
    }
    if {$stages != 1} {
      utl::error FLW 4 "synchronizer $path has $stages first stages among [llength $members] flops"
    }
  }
  return $first
}

# Source of a clock pin's net through buffers, inverters and clock gates, with the
# number of inversions on the way: {port-or-pin rise|fall}
proc scan::clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted % 2 ? "fall" : "rise"}]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] rise]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inverted
    } elseif {[regexp {_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inverted % 2 ? "fall" : "rise"}]]
    }
  }
  utl::error FLW 5 "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}
