# The outline is fixed at rtl freeze, so that no later synthesis moves it. The core was sized
# from the first full synthesis with ENGINES = 2 (97,048 cells, 11,684 um2 of cells and 8,515 um2
# of macros, run R011) at 54% utilization and 1.6:1, then snapped to 0.432 um in x and to row
# pairs in y.
set floorplan(core_width) 245.808
set floorplan(core_height) 153.360
