# Tie cell padding

# Keep one site free on each side of every tie cell, because conb_1 next to some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
