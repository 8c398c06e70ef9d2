Runs
====

Figures at SS with the 5% derates and 10% on the SRAMs, placement parasitics and ideal clocks. Area is the
standard-cell, tap and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core / clk_fab (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`first_placement`
     - detailed placement
     - +36.7 / +98.3
     - 0
     - +1.5 (ideal clocks)
     - not measured
     - not run
     - 54.0% of 39,781 um2

   * - :doc:`second_placement`
     - detailed placement
     - +51.7 / +54.3
     - 0
     - +1.3 (ideal clocks)
     - 93,970 (M6 10,562), see :doc:`congestion_first`
     - not run
     - 54.3% of 35,670 um2

   * - :doc:`clean_checkout`
     - detailed placement
     - +42.8 / +109.8
     - 0
     - +3.1 (ideal clocks)
     - not measured
     - not run
     - 54.3% of 36,407 um2

Records that decided something without a full run: :doc:`band_regions`, :doc:`check_floorplan`, :doc:`commit_depth`, :doc:`congestion_first`.
