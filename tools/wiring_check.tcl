# Opens, dead ends and loops in a routed database's wiring, by the router's own check

set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTE_ODB)
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
if {$faults > 0} {
  error "$faults wiring faults in $::env(ROUTE_ODB)"
}
