Bank route of run 17 again, on fourteen threads
===============================================

Run 17's detailed route ran on 11 threads beside other work, so its wall
times could not be set against run 15's. Run 18 routed the same global-route
database of run 17 again, alone on the machine on 14 threads
(``make route-bank NUM_CORES=14``, commit 47d5927, the configuration of run
17 unchanged).

.. list-table:: Detailed-route passes, 14 threads each
   :header-rows: 1

   * - pass
     - run 15, violations after it
     - run 15, time
     - run 18, violations after it
     - run 18, time
   * - 0
     - 20,323
     - 27 min
     - 23,083
     - 25 min
   * - 1
     - 4,496
     - 45 min
     - 5,769
     - 40 min
   * - 2
     - 4,154
     - 29 min
     - 4,831
     - 41 min
   * - 3
     - 211
     - 16 min
     - 3,886 at 30% of the pass
     - stopped

The first three passes of run 18 left the same violation counts as run 17's
on 11 threads, and took 106 min against 153 min. Passes 1 and 2 together took 81 min against run 15's 74
min, so at the same thread count the rebuilt bank routes no faster and its
passes 1 and 2 stall near 5,000 violations as run 15's did near 4,200.

The route was stopped in its fourth pass, about 2 h after it started, when
the machine that held the build folder was shut down. Its log and databases
were lost with the build folder, and run 19 rebuilds the bank from an empty
build folder with the same configuration.
