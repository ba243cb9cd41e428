Run table
=========

Each row is one run of the flow at 8 threads. Slack is at SS with 5% derates and
35 ps setup uncertainty, from the flow's own reports (parasitics estimated from the
placement, or from global routing where the stage says so). Hold is at FF. Area is
standard-cell area without taps or fill. A record under this folder explains each run
that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - T1
     - 0f8af11 (``SB_DEPTH`` 32)
     - lsu_tile
     - global placement
     - -181.5
     - -23.0
     - -0.3
     - not run
     - not run
     - 3,801
     - :doc:`tile_placement`
   * - T2
     - 6d5523d
     - lsu_tile
     - global placement
     - -129.1
     - -5.70
     - -0.4
     - not run
     - not run
     - 3,923
     - :doc:`tile_placement`
   * - T3
     - 9cfe6ee
     - lsu_tile
     - placement with setup repair
     - -10.7
     - -0.095
     - 0.2
     - not run
     - not run
     - 4,431
     - :doc:`tile_placement`
   * - T3
     - 9cfe6ee
     - lsu_tile
     - clock tree, global route
     - -2.7
     - -0.012
     - not read
     - 0
     - not run
     - not read
     - :doc:`tile_placement`
   * - P1
     - 9cfe6ee
     - tourmalet_lsu
     - placement, stopped in setup repair
     - -2,351.7
     - -3,918
     - not read
     - not run
     - not run
     - not read
     - :doc:`top_tile_views`
