# Global route capacity of the top

# A slice's spine-edge pin lies in a gcell row inside the slice, where the
# slice's edge wires leave the pin's M5 track free and little else. With the
# platform's quarter off M5 such an edge gets no capacity, and after repair
# the clock net into slice 4 overflowed there by one (top run X). The top
# hardly uses M5 (under 3% at global route), so it keeps the whole layer.
set_global_routing_layer_adjustment M5 0
