# Tie cell padding

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks rule npc.2, so keep
# one site free on each side of it before every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
