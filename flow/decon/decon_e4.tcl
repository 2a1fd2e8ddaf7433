# The outline is fixed from the grade's first synthesis (114,168 cells, 13,751 um2 of cells and
# 8,515 um2 of macros, run R028) at 54% utilization and 1.6:1, then snapped to 0.432 um in x and
# to row pairs in y.
set floorplan(core_width) 257.904
set floorplan(core_height) 160.920

# power grid
# The grade's workload draws about 1.8 times decon's logic power on a die 10% larger. On the placed
# grade with 105 mW shared by area (85 mW of logic), halving the M5, M6 and M7 pitches and widening
# the M8 and M9 straps to the kit's 2.0 um maximum halved the estimated drop (7.9 to 4.1 mV on VDD,
# 8.7 to 5.0 mV on VSS), and it halved it at decon's clock-buffer hot spots too (run R028). The
# straps take 12% of M5, 25% of M6 and 23% of M7, where global route used 4%, 8% and 0.1%. The M9
# offset keeps two straps of each net under every bump pad (VSS centres 4.85 um and VDD centres
# 7.65 um past each multiple of 12.5 um).
set grid(M5) {0.12 0.072 2.7 0.3}
set grid(M6) {0.288 0.096 2.7 0.513}
set grid(M7) {0.544 0.128 5.4 1.0}
set grid(M8) {2.0 0.8 12.5 2.0}
set grid(M9) {2.0 0.8 12.5 2.69}

# clock tree
# The eight last buffers of the distribution drove 9 to 39 taps each, so the leaf points of the
# south centre came 25 ps after those of the north centre, and the skew at SS missed its limit by
# 1.4 ps (run R030). With copies of the leaf buffer for every four taps, the tree stage of run R031's
# design read 57.0 ps of skew and 330.4 ps of insertion at SS against 71.3 and 344.0 without them.
# Taps of at most 80 registers read 57.0 ps there against 60.9 with 120.
set clock_tree(tap_sinks) 80
set clock_tree(leaf_taps) 4
