# one line a check, its failures counted
set failures 0

proc check {passed message} {
    global failures
    if {$passed} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}
