Runs
====

One row a run that decided something, newest last. Figures come from the
run's own reports. Slack is at the slow corner with 5% derates and the
specification's uncertainty, in ns.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area um2
     - record
