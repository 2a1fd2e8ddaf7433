R024 Fitted RC with a fanout limit at placement, to GDS
=======================================================

A whole flow from the floorplan, with the files of commit bfbacd1 and the changes that commit
ce90665 then took in: the technology set-up read the fit of flow/decon/layer_rc.tcl, the design rule
repair at placement split every net of more than 20 loads and put a repeater on every wire over
90 um, global route repeated wires over 90 um too, and the stage margins were those measured on
R017 (placement 75, stitch 35, tree 55, global route 50 ps). It ran through the ECO, the final
stage and the GDS, the correlation and layer RC checks, ``make margin-figures`` and ``signoff run
--only clocks,slack,electrical``, but not through the whole sign-off run.

Cause
-----

In R020 the endpoint that lost most slack from the tree stage, ``u_out_fifo.memory[17][23]_reg/D``
(109 ps), was reached through two nets of 85 and 50 loads, ``place13143`` and ``place13067``, both
driven by a BUFx10. The wire delay from each driver to the load on the path read:

.. list-table::
   :header-rows: 1

   * - net
     - tree stage (ps)
     - global route (ps)
     - extracted (ps)
   * - place13143, 85 loads
     - 10.7
     - 33.2
     - 52.1
   * - place13067, 50 loads
     - 14.4
     - 48.8
     - 78.6

Timed on R020's final database once with the placement estimate and once with its extraction, the
stages of the 2,000 worst paths showed how the error grows with the number of loads:

.. list-table::
   :header-rows: 1

   * - loads of the net
     - stages
     - extracted wire delay above the estimate, mean (ps)
     - largest (ps)
   * - 1 to 11
     - 8,030
     - 0.1 to 1.6
     - 16.0
   * - 12 to 19
     - 464
     - 2.5 to 4.8
     - 14.5
   * - 20 to 23
     - 246
     - 5.5
     - 17.4
   * - 24 to 31
     - 260
     - 10.1
     - 41.1
   * - 32 to 63
     - 793
     - 14.0 to 18.0
     - 57.8
   * - 64 and more
     - 345
     - 34.8
     - 61.5

The limit is set at 20 loads, below the step at 24. The repair split 1,225 nets with 2,360
buffers:

::

    [INFO RSZ-0035] Found 1166 fanout violations.
    [INFO RSZ-0037] Found 59 long wires.
    [INFO RSZ-0038] Inserted 2360 buffers in 1225 nets.

The fanout repair chains its buffers, each driving up to 20 loads, instead of building a tree, so
scan_en reaches the far registers through four BUFx2 in a row. The gain-based buffering of the
same command (``-buffer_gain``) is deprecated in this release and stopped the session with
``[ERROR EST-0104] inconsistent parasitics state``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps), margin
     - R020, margin
   * - placement
     - +57.0, 75
     - +74.0, 75
   * - scan stitching
     - +31.5, 35
     - --
   * - tree
     - +53.7, 55
     - +53.7, 55
   * - global route
     - +49.1, 50
     - +39.3, 50
   * - extracted, before the ECO
     - +20.0, hold +3.1 at FF
     - +8.7
   * - final (after the ECO, 20 nets routed again in one round)
     - +20.0, hold +1.5 at FF
     - +8.8, hold +5.0
   * - cells
     - 102,004
     - 99,744

``signoff run --only clocks,slack,electrical`` on the final database passed all three (16, 36 and
13 items).

.. list-table::
   :header-rows: 1

   * - correlation, 2,000 worst endpoints at SS
     - R024
     - R020
     - R019
   * - endpoints over 5%, global route against extraction
     - 65, worst +8.15%, mean +3.02%
     - 57, worst +7.02%
     - 1,997, worst +12.31%
   * - slack lost from the tree stage, worst (ps)
     - 67.82, mean 9.38
     - 108.95, mean 29.75
     - 102.45

``make margin-figures`` put the largest loss of the endpoints within 25 ps of each stage's worst
slack at 57.0 ps from placement, 16.9 ps from stitching, 47.3 ps from the tree stage and 32.4 ps
from global route, each inside its margin. ``make check-layer-rc`` on the final database kept every
figure within 2.6% of the committed fit.

What is still missed
--------------------

Global route reads every register's clock 29.2 ps late on average (4.5 to 55 ps). The trunk and the
H-tree have a double-spacing rule, and the global-route estimate takes each layer's figure for the
default spacing: ``clock_trunk_0`` has 98 um of M4 and reads 19.1 fF at global route against 10.0 fF
extracted. Its launch clock puts the global-route arrival above extraction at almost every
endpoint. With the launch clock of each path set to its extracted latency, 16 endpoints stay over 5%
(worst 5.95%). The estimate has no setting for a non-default rule.

The ten largest losses from the tree stage, 60 to 68 ps, are the OTF write data from
``u_ingress.otf_zone[0]_reg`` and the overlap-add sums from ``u_ola.segment_bank[3][0]_reg``, which
keep 91 and 57 ps of extracted slack. On them, single loads sit at the end of long wires driven by
x1 cells, whose capacitance extraction puts at 1.7 to 1.9 times the tree stage's (``_150754_``,
7.1 against 12.4 fF), and the slower slews add as much again in the next cell. Twenty endpoints lose
more than the 55 ps margin.
