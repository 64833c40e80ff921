# Setup and hold of the paths that the revision made, per mode and corner: through every used spare cell's
# output and into every pin whose net the mapping changed on a register or port

source [file join [file dirname [info script]] .. scripts layout_session.tcl]

if {![info exists ::env(REPORT_MODE)]} {
  set report $::env(REPORT)
  lassign [run_sessions [info script] {func shift} {slow fast} $report.d] sections missing
  set negative [regexp -all -line {^fail } [join $sections ""]]
  set verdict [expr {$negative == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
  set channel [open $report w]
  puts $channel "Paths of the revision on $::env(LAYOUT)"
  puts $channel "Worst setup and hold slack through each used spare cell, and at each register or port pin that the"
  puts $channel "mapping joined to a new net, in ns.\n"
  puts $channel [join $sections "\n"]
  foreach session $missing {
    puts $channel "fail  no section from the $session session"
  }
  puts $channel "NEW PATHS $verdict"
  close $channel
  puts "NEW PATHS $verdict ($report)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set parasitics [load_layout $mode $corner]
set out [open $::env(REPORT_SECTION) w]
puts $out "$mode $corner, parasitics $parasitics"

# Used spare cells and the pins that joined new nets, from the mapping
set cells {}
set pins {}
set table [open $::env(MAP)]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign [regexp -all -inline {\S+} $line] inst pin old new
  if {[string match "spare_*" $inst]} {
    if {$inst ni $cells} {
      lappend cells $inst
    }
  } elseif {$new ne "-"} {
    lappend pins "$inst/$pin"
  }
}
close $table

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc line {out label setup hold} {
  set text [format "%-52s" $label]
  foreach slack [list $setup $hold] {
    if {$slack eq ""} {
      append text [format " %9s" "-"]
    } else {
      append text [format " %9.3f" $slack]
      if {$slack < 0} {
        set text "fail  $text"
      }
    }
  }
  puts $out $text
}

puts $out [format "%-52s %9s %9s" "through" "setup" "hold"]
foreach cell $cells {
  set inst [get_cells $cell]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set setup [worst max -through $outputs]
  set hold [worst min -through $outputs]
  line $out $cell $setup $hold
}
foreach name $pins {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} continue
  set setup [worst max -to $pin]
  set hold [worst min -to $pin]
  if {$setup eq "" && $hold eq ""} {
    set setup [worst max -through $pin]
    set hold [worst min -through $pin]
  }
  line $out $name $setup $hold
}
puts $out "end $mode $corner"
close $out
