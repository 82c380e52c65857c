# Global routing settings

source $::env(TPCC_ROOT)/flow/hooks/cell_padding.tcl

# Derate the lower layers for global routing only. Set here and not at the
# floorplan, because the placer reads the same adjustments and would inflate
# every cell.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4
