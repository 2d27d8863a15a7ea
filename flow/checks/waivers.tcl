# a failed own check passes only when every item that it failed is named by a
# row of signoff/pending under KEY/ITEM (with * allowed), and every such row
# names an item that failed
lassign $argv key status log
set pending [expr {[llength $argv] > 3 ? [lindex $argv 3] : "signoff/pending"}]

set failed {}
set stream [open $log]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^fail (\S+): } $line -> item]} {
    lappend failed $item
  }
}
close $stream
set failed [lsort -unique $failed]

set rows {}
if {[file exists $pending]} {
  set stream [open $pending]
  foreach line [split [read $stream] "\n"] {
    set row [lindex [regexp -inline {^\S+} $line] 0]
    if {$row eq $key || [string match "$key/*" $row]} {
      lappend rows $row
    }
  }
  close $stream
}

# brackets in port names are literal, so only * is a wildcard
proc covers {row item} {
  return [string match [string map {\\ \\\\ \[ \\\[ \] \\\] ? \\?} $row] $item]
}

set errors 0
if {$status != 0 && ![llength $failed]} {
  puts "waivers: $key failed without naming an item"
  incr errors
}
foreach item $failed {
  set waived 0
  foreach row $rows {
    if {[covers $row $key/$item]} {
      set waived 1
    }
  }
  if {$waived} {
    puts "waivers: $key/$item open, listed in $pending"
  } else {
    puts "waivers: $key/$item failed and is not listed"
    incr errors
  }
}
foreach row $rows {
  set used 0
  foreach item $failed {
    if {[covers $row $key/$item]} {
      set used 1
    }
  }
  if {!$used} {
    puts "waivers: row $row of $pending names no failed item"
    incr errors
  }
}
exit [expr {$errors ? 1 : 0}]
