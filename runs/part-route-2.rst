Partition routing: macro pins off the tracks, slow convergence
==============================================================

After the halo of commit 8fdcca6, detailed routing of ``sienna_part`` stopped again
with ``DRT-0255`` at ten pins of the same two macros. Its log had warned about every
macro pin before routing began:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_delta.u_store_high.u_ram/rd_out[0]

The floorplan placed the macros on the row grid (0.27 um) and the site grid, but the
M4 tracks run at 0.048 um, and the two grids meet only every eight rows. A macro whose
origin fell between them had each pin between two tracks, so the router reached most
pins with jogs and could not reach the ten that had no room for one. Commit 82fb3cc
steps each macro down by whole rows until a pin's centre lies on an M4 track, and
checks the rule as it places them.

The next run (commit 82fb3cc) routed every pin, but converged slowly:

=====================  ===========  ============
Detailed route pass    Markers      Pass time
=====================  ===========  ============
0 (initial)            15,546       about 17 min
1                      2,528        about 20 min
2                      1,849        about 12 min
=====================  ===========  ============

At a quarter fewer markers a pass, a clean database would take ten or more further
passes. The likely cause is the density of the power grid: the M5 straps stand every
5.4 um, twice as close as the platform's own grid, and each meets every M2 rail with
a via stack through M3 and M4. The run was stopped in its third pass. The first full
pass caps detailed routing at two passes (commit 9950b0f) and leaves the remaining
markers to sign-off's routing check, which lists them. The grid pitch and the markers'
kinds are the next work on the partition's routing.

Global routing of the same run had no overflow (28.6% of the resources used), and
setup at the slow corner read -73.0 ps before its repair and -22.0 ps after it, with
hold at +4.1 ps, on the global-route estimate.
