# conb_1 beside o21ai_0 or and3_1 breaks npc.2, so tie cells keep a site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
