# PASS and FAIL lines of a check script: check CONDITION TEXT, with the count of checks and of failures

set checks 0
set failures 0
proc check {condition what} {
    global checks failures
    incr checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr failures
    }
}
