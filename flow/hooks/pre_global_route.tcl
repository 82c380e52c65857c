# Global routing settings

source $::env(TPCC_ROOT)/flow/hooks/cell_padding.tcl

# Give the global router every track
# Detailed routing may use every track, and in no zone did it use more than
# 76% of met1 or 80% of met2 (runs/028). The earlier adjustments (0.45 on
# met1, 0.35 on met2, 0.10 on met3 and met4) held back up to half of the
# lower layers, and that share was the global route's overflow.
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
}
set_routing_layers -signal met1-met4 -clock met3-met4
