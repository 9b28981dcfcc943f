# Global route layer derating

# Derate M4 to M7 less than the cell layers below them
# M2 and M3 keep the platform's 25% for pin access among the cells. Above them the top carries the long
# straight wires of the write-back bus, the read ports and the fill ports, with few vias and no pins, so a
# quarter of their tracks held back overstated the crowding there.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
