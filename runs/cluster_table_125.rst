Cluster table at 125 Mhit/s
===========================

Release 3.0 takes one hit per 8 ns core cycle with release 2.0's table of 16 entries. An entry stays
open in ToA time, so the table was measured with hits that arrive in real time. The bench's
``realtime`` case (joined to the workload run) offers order-free clusters of one to four hits on
separate 2x2 sites at the ports as their ToA comes round (one count is 10 ns), at 125 and 100
Mhit/s, with TW = 4 and with the reset value TW = 32, at the 8 ns core period: 1,600 clusters
(about 4,000 hits) at TW = 4 and 800 at TW = 32, with the energy window open so that every cluster
is a record. A second reference model with a table that never fills gives the entries that the
traffic asks for. The case fails when the design evicts at 125 Mhit/s and TW = 4, and it compares
the design's ``EVICTIONS`` counter, read over the ring, with the model's count.

``runs/table_rate.sh`` copies the patched sources, sets ``CLUSTER_ENTRIES`` in the RTL and the
bench, builds the bench in Verilator as sign-off does and runs the case once for each stimulus
seed. The runs below were made on release 3.0's patched sources and on release 3.1's working
sources, whose bench holds the case; at 16 entries the two gave the same rows.

.. code-block:: text

   runs/table_rate.sh SOURCE -s "16 20 24" -e "0 1 2 3"
   runs/table_rate.sh SOURCE -s "20 24" -e "48 11 29 59"

Seeds 0 to 3
------------

Worst of the four seeds for each size, rate and window:

=======  ======  ==  ================  ==========  ==================  ==================
entries  Mhit/s  TW  offered Mhit/s    most open   asked for, highest  evictions, total
=======  ======  ==  ================  ==========  ==================  ==================
16       125     4   120.3 to 128.2    16          18                  11
16       125     32  118.3 to 127.0    16          35                  2,734
16       100     4   98.0 to 101.9     15          15                  0
16       100     32  95.0 to 104.0     16          30                  1,695
20       125     4   120.3 to 128.2    18          18                  0
20       125     32  118.3 to 127.0    20          35                  1,596
20       100     32  95.0 to 104.0     20          30                  524
24       125     4   120.3 to 128.2    18          18                  0
24       125     32  118.3 to 127.0    24          35                  515
24       100     32  95.0 to 104.0     24          30                  84
=======  ======  ==  ================  ==========  ==================  ==================

Every eviction gave one split record, and the design's counter equalled the model's in every run
at TW = 4. At TW = 32 they differed by up to 6 in 1,701 (sums over four seeds), a difference whose
cause was not examined and which the case reports without failing. Release 3.0 evicts 1 to 4 clusters in 1,600 at 125 Mhit/s and TW = 4, and none at
100 Mhit/s, where the traffic asks for 14 or 15 entries, as the specification's section "Table
size" expects. The record rate, about 47 to 50 Mevent/s at 125 Mhit/s, is the offered cluster rate
at 2.5 hits a cluster. At TW = 32 the traffic asks for 27 to 36 entries, and each eviction's scan
holds the table, so the core falls behind real time, by up to 46 us at 16 entries.

Seeds 48, 11, 29 and 59
-----------------------

A model of the bench's stimulus, written in the plan's review, predicted peaks of 21 and 22 entries
for these seeds (design review, T1). The bench confirms them:

=======  ====  ===============  ==========  =========
entries  seed  asked for        most open   evictions
=======  ====  ===============  ==========  =========
20       48    22               20          2
20       11    21               20          1
20       29    21               20          1
20       59    21               20          1
24       48    22               22          0
24       11    21               21          0
24       29    21               21          0
24       59    21               21          0
=======  ====  ===============  ==========  =========

Twenty entries pass seeds 0 to 3 and fail each of these, so they leave no margin over the peaks that
longer runs reach. Twenty-four pass every seed run here. At 100 Mhit/s and TW = 4 no run evicted at
either size.

Decision
--------

``CLUSTER_ENTRIES`` is 24 in release 3.1, the largest size that the requirements allow. The case's
traffic is lighter than the specification's design point (two hits a cluster, gaps of independent
electrons), at which the review's model gives evictions at every allowed size. That rate was not
run in the bench and stays a listed weakness.

Not run: seeds beyond the eight above, runs longer than 1,600 clusters, and traffic with exponential
gaps or two-hit clusters in the bench.
