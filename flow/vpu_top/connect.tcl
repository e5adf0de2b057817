# Placement and repair add cells after the grid is built, so their supply pins are connected again.
global_connect
