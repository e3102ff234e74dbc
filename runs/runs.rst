Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the setup uncertainties, on ideal clocks before the clock tree.
Hold is the worst hold slack at the same stage. Area is placed standard-cell area
without taps. Overflow and DRC count are blank until global and detailed routing are
run. Figures on macro paths rest on the typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - part-place-speed
     - sienna_part
     - before 5e1a41e
     - placement
     - -177.5 (ch_clk)
     -
     -
     -
     -
     -
   * - part-place-1
     - sienna_part
     - 5e1a41e
     - placement
     - +90.1 (ch_clk), +346.2 (mrg_clk)
     - 0
     - +11.8
     -
     -
     - 5,734.7
   * - top-place-1
     - sienna_top
     - 78ae665
     - placement
     - -217.7 (mrg_clk)
     - -14,932.1
     -
     -
     -
     -
   * - top-place-2
     - sienna_top
     - 3634011
     - placement
     - -85.2 (mrg_clk)
     - -1,971.2
     -
     -
     -
     -
   * - top-place-3
     - sienna_top
     - da35ec7
     - placement
     - +8.3 (mrg_clk), +618.8 (host_clk)
     - 0
     -
     -
     -
     - 3,106.5
   * - part-place-2
     - sienna_part
     - 60a0ad7
     - placement
     - +66.7 (ch_clk), +315.0 (mrg_clk)
     - 0
     -
     -
     -
     - 5,956.3
   * - top-place-4
     - sienna_top
     - 58f3f9e
     - placement
     - -0.6 (mrg_clk, 1 endpoint), +610.2 (host_clk)
     - -0.6
     -
     -
     -
     - 3,114.8
