# PASS and FAIL lines of a check of the project's own, and its closing
# line. Set check_title, and check_subject (the level, or empty) before
# sourcing; check_passed is the closing line's text when all pass.

set failures 0
if { ![info exists check_passed] } {
  set check_passed "all checks pass"
}

proc verdict { ok message } {
  global failures
  if { $ok } {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc finish {} {
  global failures check_title check_subject check_passed
  if { $failures > 0 } {
    puts "$check_title: [expr { $check_subject == "" ? "" : "$check_subject has " }]$failures failures"
    exit 1
  }
  puts "$check_title: $check_passed"
  exit 0
}
