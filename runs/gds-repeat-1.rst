GDS written twice from one database
===================================

``flow/scripts/gds.sh`` streamed the final DEF through KLayout, which stamps the
library and every structure with the time of writing. Two final stages from the same
database therefore gave GDS files that differed in those bytes alone, and the top's
sign-off check ``levels`` refused a partition GDS that was not the one the top was
built on (top-route-11). From f9db93b the script writes the stream a second time with
``gds2_write_timestamps`` off (``flow/scripts/gds_dates.py``), which puts zero dates
in the BGNLIB and BGNSTR records.

The partition's final stage was run at f9db93b on part-route-11's database
(``make final``, eight threads), and ``gds.sh`` was then run a second time by hand on a
copy of the same ``9_final.def`` in a scratch folder. part-route-11's own GDS, with its
2026-12-25 time stamps, was also written again with the dates off.

.. list-table::
   :header-rows: 1

   * - GDS
     - Size (bytes)
     - SHA-256
   * - part-route-11 final stage (dated 2026-12-25 05:32:01)
     - 67,740,554
     - differs from the rows below in 33.4 million bytes, since the second write
       also orders the records differently
   * - Final stage at f9db93b
     - 67,740,554
     - ``965fdced94697ea1434ec24e251c8f7c13a91829e8440e700656d6ca41a6d8ac``
   * - ``gds.sh`` again on the same DEF
     - 67,740,554
     - ``965fdced94697ea1434ec24e251c8f7c13a91829e8440e700656d6ca41a6d8ac``
   * - part-route-11's GDS with the dates off
     - 67,740,554
     - ``965fdced94697ea1434ec24e251c8f7c13a91829e8440e700656d6ca41a6d8ac``

The three rewritten files agree. A repeated final stage now gives the same file, and
rewriting part-route-11's own GDS gives it too, so the new file holds part-route-11's
layout. It is not byte-equal to the GDS that top-route-11 was checked against, so the
partition's sign-off was run again on it at f9db93b, and the top takes it from its next
run. The rewrite
adds about 10 s to the partition's final stage. The top's GDS takes the same step;
it was not written twice.

The partition's sign-off was then run on the new GDS (``signoff run --record`` at
f9db93b, signoff 1.6d, eight jobs, 825 s), with part-route-11's figures:

.. code-block:: text

   SIGNOFF PASS sienna_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.00935 hold_slack_ns=0.005343 timed_endpoints=33456 ...
