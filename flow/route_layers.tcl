# Routing stage layers: the flow's resources (flow/fastroute.tcl), with clock nets kept off Metal2
# Metal2 is the cells' pin-access layer. The tree's root nets carry the tree builder's double-spacing rule, and
# where global routing led one vertically on Metal2 through dense logic, the detailed router kept spacing
# violations against the cells' pin wires for thirty iterations and more (the third pass of the revision).
# Clock nets reach their pins through vias from Metal3.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
