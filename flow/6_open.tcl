# ONE CORNER A SESSION
# With both corners loaded, the timer takes the slow corner's early delays
# from the fast libraries, which halves the early clock latency at SS and
# makes hold at either corner untrustworthy. Each session therefore loads
# the one corner named by CORNER (ss or ff): open.tcl is sourced with its
# corner definition and its Liberty reads narrowed to that corner.
set session_corner $::env(CORNER)
rename define_corners define_corners_of_kit
proc define_corners {args} {
  define_corners_of_kit $::session_corner
}
rename read_liberty read_liberty_of_kit
proc read_liberty {args} {
  set index [lsearch -exact $args -corner]
  if {$index >= 0 && [lindex $args [expr {$index + 1}]] ne $::session_corner} {
    return
  }
  read_liberty_of_kit {*}$args
}
source [file join [file dirname [info script]] open.tcl]
rename read_liberty {}
rename read_liberty_of_kit read_liberty
rename define_corners {}
rename define_corners_of_kit define_corners
