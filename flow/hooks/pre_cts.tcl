# Before the clock tree

source $::env(TPCC_ROOT)/flow/hooks/cell_padding.tcl

# Aim the leaves at 140 ps of slew at the slow corner
# The tree is built at the slow corner, where the libraries' own aim left
# 164 ps at a register and sign-off read 147 ps at tt_025C_1v80, against a
# limit of 150 ps. The tt figure runs about 0.9 times the slow one, so an aim
# of 140 ps here leaves about 127 ps at tt. The tree builder aims at 4/5 of a
# clock path limit, hence 175 ps.
set_max_transition 0.175 -clock_path [all_clocks]

# Free the spare flops while the tree builder wires their clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
    }
}
