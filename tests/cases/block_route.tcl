# ============================================================================
# block_route.tcl
# Two detailed routing passes on a globally routed database
# ============================================================================
# Env: GROUTE_DB, ROUTE_DB, TECH_DIR, THREADS.

source $::env(TECH_DIR)/setup.tcl
set_thread_count $::env(THREADS)
read_lef $tech(lef)
read_db $::env(GROUTE_DB)

# Two passes give every net its wires, which is all that extraction needs;
# the later repair passes are left out.
set_routing_layers -signal [join $tech(signal_layers) -] -clock M4-M7
detailed_route -droute_end_iter 1 -verbose 1
write_db $::env(ROUTE_DB)
