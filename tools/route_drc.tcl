# Router's count of the violations over a whole routed database, routing nothing

set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTE_ODB)
detailed_route -check_only -output_drc $::env(DRC_REPORT)
