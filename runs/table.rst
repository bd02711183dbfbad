Runs
====

One row per run that decided something. Times are at the slow corner in
mode func unless the row says otherwise. Records of each run are in this
folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, LANES = 4
     - b95b254
     - synthesis
     - -3 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 38,660
     - synth-lanes
   * - synthesis, LANES = 2
     - this commit
     - synthesis
     - -24 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 36,664
     - synth-lanes
