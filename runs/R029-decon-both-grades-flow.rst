R029 decon on the flow of both grades
=====================================

One ``make signoff SIGNOFF_FLAGS=--record`` of decon from a clean checkout of commit d07865a beside
the project's lock folder, with build/ linked to an empty folder, started together with the
grade's run R030 in the same checkout after one ``make flow-tech``. It took 2 h 2 min on 15 cores
beside R030 and, for its first 22 minutes, a CI run.

The commit brings the DECON_ENGINES define, the grade settings files, the grid's straps as settings
and the per-grade folders and pending keys. None of it changes decon: its synthesised netlist is
byte for byte release 1.3's, and the layout repeated R027's.

.. list-table::
   :header-rows: 1

   * - figure
     - R027 (release 1.3)
     - R029
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, hold at FF (sign-off)
     - +34.4 ps, +5.1 ps
     - +34.4 ps, +5.1 ps
   * - IR drop VDD, VSS
     - 12.8, 14.4 mV
     - 12.8, 14.4 mV
   * - power on the workload
     - 85.5 mW
     - 85.5 mW
   * - cell area
     - 13,253 um^2
     - 13,253 um^2

Every sign-off figure that runs/signoff.csv keeps came out equal to R027's, so the file's decon rows
did not change. Every project check passed, the timing correlation and the clock tree among them.
runs/R029-signoff.json and runs/R029-worst-paths.txt are excerpts of the run.
