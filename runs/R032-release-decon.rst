R032 Release 2.0: decon
=======================

One ``make signoff SIGNOFF_FLAGS=--record`` of decon from a clean checkout of commit a379555 beside
the project's lock folder, with build/ linked to an empty folder, started together with the
grade's run R033 in the same checkout after one ``make flow-tech``. It took 1 h 51 min on 15 cores
beside R033 and, for its first 19 minutes, a CI run.

Since R029 the commits brought the clock tree's copies of the last distribution buffers
(``clock_tree(leaf_taps)``, 0 in decon's settings), the retimed registers of the grade's
configuration, the grade's own RC fit and the grade's tap size. None of it reaches decon: its
synthesised and final netlists are byte for byte R029's, and every stage's slack and every sign-off
figure that runs/signoff.csv keeps came out equal to R027's and R029's, so the file's decon rows
did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - R027 (release 1.3)
     - R032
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
   * - clk_core insertion, skew at SS (extracted, without derates)
     - 306.8, 70.5 ps
     - 306.8, 70.5 ps
   * - global route against extraction; slack lost from the tree stage
     - worst +3.96%, 0 over 5%; 54.63 ps
     - worst +3.96%, 0 over 5%; 54.63 ps
   * - per-layer RC drift
     - every figure within 5%
     - every figure within 5%

Every project check passed. runs/R032-signoff.json and runs/R032-worst-paths.txt are excerpts of the
run, written by scripts/report_excerpt.py.

Afterwards ``signoff run signoff/decon.toml --release``, with its own output folder, passed on the same
build: 29 checks, the record among them, which found the run's figures equal to runs/signoff.csv.
