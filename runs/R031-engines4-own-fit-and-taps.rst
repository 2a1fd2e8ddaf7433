R031 Four-engine grade: its own RC fit and smaller taps, to GDS
===============================================================

The grade's flow from synthesis to the GDS in the working build folder, with the files of commit
850427f: the technology set-up writes an RC file for each grade and the grade's stages read the fit
made from R030's extraction, and the grade's taps hold at most 80 registers. It ran beside a CI run
and the tree experiments below. The views, the sign-off run and the other own checks were not run;
the clock check and the RC drift check were run by hand on its final database and SPEF, since the
settings had changed again by then.

.. list-table::
   :header-rows: 1

   * - stage
     - R030 setup at SS (ps), hold at FF
     - R031
   * - placement
     - +57.1
     - +56.7
   * - stitch
     - +38.5
     - +48.6
   * - clock tree
     - +52.8, +8.4
     - +54.0, +8.5
   * - global route
     - +47.9, +10.0
     - +49.1, +10.0
   * - final (extracted)
     - +29.4, +5.1
     - +42.0, +5.4
   * - cells
     - 117,786
     - 118,426

Detailed route ended with no violation (1,865 s), and the ECO took three rounds (1,509 s) to reach
its 5 ps hold margin.

Clock tree
----------

On the extracted layout the clock check read 318.6 ps of insertion and 73.8 ps of skew at SS in
both modes, 258.1 and 61.9 ps at TT, and 228.0 and 57.1 ps at FF, all within the limits; R030 read
323.6 and 81.4 ps at SS. The gain does not come from the smaller taps alone: at R031's tree stage
the estimate read 71.3 ps of skew, as R030's did (71.0).

The cause is the load of the distribution's last level. Its eight buffers drove 9 to 39 taps each
(BUFx5 taps and clock gates), so the clock reached the taps of the south centre, 39 on one buffer,
at 254 ps (derated), and the one tap of the north centre at 229 ps. The flow now copies such a buffer
beside it on the same input for every four taps (``clock_tree(leaf_taps)``, 4 in the grade's
settings, 0 for decon). The tree stage was run again on R031's stitched design:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at SS (ps)
     - skew at SS (ps)
   * - R031 (taps of 80)
     - 344.0
     - 71.3
   * - copies for every four taps, taps of 80
     - 330.4
     - 57.0
   * - copies for every four taps, taps of 120
     - 332.0
     - 60.9

These figures are the clock check on estimated parasitics at the tree stage, which read 2.5 ps
under R031's extracted skew and 10.4 ps under R030's. The copies are in the grade's settings and
have not had a whole run.

RC drift
--------

Against the grade's own fit, R031's extraction was within 1.5% on every layer, net type and via,
except the clock trunk's M6 capacitance at +10.12%. The trunk has 114 um of wire on M6 in R031 and
had 144 um in R030, so that figure rests on a short sample, which the router's choice of layer
moves from run to run. The drift check counts it and fails, and the item stays pending.
