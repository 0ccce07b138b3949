Runs
====

Each run that decided something has a record in this folder. Figures come from the reports named in each record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area or cells
     - Record
   * - synth-1
     - bd6eb55, 0d5d8ed
     - both
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 10,427 cells (partition, 3 slots), 7,518 (top)
     - first_synthesis.rst
