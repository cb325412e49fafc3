# Result lines of the project's checks: one PASS or FAIL line an item, with counts in
# ::passes and ::failures.
set failures 0
set passes 0

proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item $detail"
    incr ::passes
  } else {
    puts "FAIL $item $detail"
    incr ::failures
  }
}

# A section that stops on an error fails as a whole, and the sections after it still run.
proc section {item script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL $item could not run: $message"
    incr ::failures
  }
}
