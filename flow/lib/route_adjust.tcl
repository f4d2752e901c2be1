# Global route capacity
# The platform takes a quarter off every layer. The slice's crossbar band
# then overflowed in its middle, where the write bus and the read data of the
# left banks cross, although detailed routing has room there. M2 keeps the
# platform's margin for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.10
