# M2 and M3 carry the pin access and held most of the detailed router's violations in run
# pass-1 at the stock adjustment of 0.25. With less of their capacity given to global routing
# the same database had 24,346 violations after the first iteration instead of 29,205.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35

# clock nets above the leaves on M6 and M7 (flow/config.mk, CLOCK_ROUTING_LAYERS); the range is
# kept in the database, so the ECO's incremental global route keeps it too
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
