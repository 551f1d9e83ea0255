# M2 and M3 carry the pin access and held most of the detailed router's violations in run
# pass-1 at the stock adjustment of 0.25. With less of their capacity given to global routing
# the same database had 24,346 violations after the first iteration instead of 29,205.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35
