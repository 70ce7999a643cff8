# Hand-off read-back settings and failure report
set label $::env(LABEL)
set work $::env(WORK)
file mkdir $work

proc fail {message} {
  puts "readback: $::label FAIL $message"
  exit 1
}
