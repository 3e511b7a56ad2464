# The rule check takes up to 28 GB and the router up to 22 GB, and other
# runs share the machine, so each session waits for that much free memory
# before it loads the database.
set wait_start [clock seconds]
set memory_gb [expr {[info exists ::env(ECO_MEMORY_GB)] ? $::env(ECO_MEMORY_GB) : 32}]
while 1 {
  set channel [open /proc/meminfo]
  regexp {MemAvailable:\s+([0-9]+) kB} [read $channel] -> available
  close $channel
  if {$available >= $memory_gb * 1048576} break
  puts "waiting for $memory_gb GB of free memory, [expr {$available / 1048576}] GB free"
  after 120000
}
if {[clock seconds] > $wait_start} {
  puts "ECO memory: waited [expr {[clock seconds] - $wait_start}] s for $memory_gb GB"
}
