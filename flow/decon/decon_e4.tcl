# The outline is fixed from the grade's first synthesis (114,168 cells, 13,751 um2 of cells and
# 8,515 um2 of macros, run R028) at 54% utilization and 1.6:1, then snapped to 0.432 um in x and
# to row pairs in y.
set floorplan(core_width) 257.904
set floorplan(core_height) 160.920
