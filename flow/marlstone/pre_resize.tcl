# Before the repairs of placement

source [file join [file dirname [info script]] buffer_sizing.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
