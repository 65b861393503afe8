# Stands in for a level's final netlist until the routed one exists. The
# placed database holds every cell and macro instance, and the DEF written
# beside the netlist gives the top's rows from the same placement.
set_thread_count $::env(FLAT_THREADS)
read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)
write_def $::env(PLACED_DEF)
