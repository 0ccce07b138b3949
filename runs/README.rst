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
   * - route-1
     - 661a768, 6f60904
     - fcm_partition
     - GDS, whole sign-off
     - 0.503 (slow)
     - 0
     - 0.054 (fast)
     - 0 edges short of tracks
     - 0
     - 362,699 um2 of cells, 54.8 %
     - fcm_partition_route1.rst
   * - route-2
     - 5f023ff (RTL)
     - fcm_partition
     - GDS, whole sign-off PASS
     - 0.679 (slow)
     - 0
     - 0.051 (fast)
     - 0 edges short of tracks
     - 0
     - 360,900 um2 of cells, 54.7 %
     - fcm_partition_route1.rst
   * - route-1 (top)
     - bf765c5
     - horst_fcm
     - GDS and whole sign-off
     - +0.306 (slow)
     - 0
     - +0.068 (fast)
     - 0
     - 0 (router), 2 of 9 decks timed out
     - 13,753 cells, 287,076 um2
     - horst_fcm_route1.rst
   * - route-2 (top)
     - f33e1c8
     - horst_fcm
     - GDS from a clean checkout, sign-off of every check but DRC, DRC with the extra decks on its own
     - +0.587 (slow)
     - 0
     - +0.071 (fast); flat +0.014
     - 0
     - 0 (router); decks: see ``signoff/pending``
     - 13,311 cells, 283,148 um2
     - horst_fcm_route2.rst
   * - ir-1
     - e6ce1a8
     - both
     - drop maps at 1.25 times the power
     -
     -
     -
     -
     -
     - 0.054% partition, 0.586% top (estimate); on route-2 of the top with the partitions' power, 0.649% top, 0.699% combined
     - ir_maps.rst
