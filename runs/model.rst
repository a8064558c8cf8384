Issue rate predicted by the model
=================================

The cycle model in ``model/throughput.py`` applies the issue rule of the
specification to its workload (meshes of 32 clusters in a 2048 by 1024
region, BASE_LEVEL 0, two clusters offered in every cycle). A beat enters
the front end (the level-select stage) only when the issue queue has free entries for it and
for the clusters already in the front end, counted at the start of the cycle
before that cycle's issues. Fill tiles of four beats are pushed at a fixed
period, each the tile under the centre of the latest accepted cluster at that
cluster's level.

The record was made by::

    python3 model/throughput.py --record runs/model.rst

Every figure is measured over 4,000 cycles after 1,000 cycles of traffic and
is the mean over seeds 1, 2, 3, 4, 5, 6, 7, 8 unless the table says otherwise.

1. Rate
-------

The next table gives clusters accepted per cycle with the 12-entry queue,
as the mean (Rate) and in the worst seed, clusters issued per cycle with an
unbounded queue, and the share of cycles that were conflict cycles or wrote a
fill beat. A conflict cycle is one in which fewer clusters issue than
min(2, entries waiting), so it includes cycles lost to fill beats. The last
column is the largest reorder buffer occupancy seen in any seed.

=  ====  =====  ==========  =========  ========  ==========  ========
F  Fill  Rate   Worst seed  Unbounded  Conflict  Fill beats  ROB peak
=  ====  =====  ==========  =========  ========  ==========  ========
4  1/32  1.802  1.794       1.817      16.0 %    12.5 %      24
4  none  1.906  1.899       1.906      9.4 %     0.0 %       20
4  1/16  1.693  1.690       1.730      22.9 %    25.0 %      25
4  1/8   1.476  1.464       1.555      36.6 %    50.0 %      25
3  1/32  1.851  1.842       1.875      11.1 %    12.5 %      25
3  none  1.952  1.944       1.952      4.8 %     0.0 %       20
3  1/16  1.745  1.736       1.797      17.6 %    25.0 %      25
3  1/8   1.539  1.518       1.637      30.2 %    50.0 %      25
=  ====  =====  ==========  =========  ========  ==========  ========

2. Issue queue depth
--------------------

A beat is accepted only while at most 8 entries wait, so the queue depth
bounds what the window of four can choose from. At FOOTPRINT_TEXELS = 4 the
12-entry queue gives 1.802 clusters per cycle at the workload's fill rate
(1.794 in the worst seed), against 1.817 with an unbounded queue. At
FOOTPRINT_TEXELS = 3 the 12-entry queue gives 1.851 clusters per cycle at the
workload's fill rate (1.842 in the worst seed), against 1.875 with an
unbounded queue. The next table gives the rate at the workload's fill rate
(1/32) for other queue depths under the same credit rule.

=  =========  ==========  ==========  ==========
F  8 entries  10 entries  12 entries  16 entries
=  =========  ==========  ==========  ==========
4  1.777      1.797       1.802       1.806
3  1.832      1.847       1.851       1.857
=  =========  ==========  ==========  ==========

3. In-order reference
---------------------

The next table gives the rate without fills and with an unbounded queue when
lane 1 may take only the second oldest cluster.

=  ========
F  In order
=  ========
4  1.663
3  1.783
=  ========

4. Limits of the model
----------------------

The model starts after the reset sweep and does not model it. Hits and
misses do not change the issue rule, so cache contents are not modelled. A
fill beat that loses to the oldest cluster stays at the head of the fill
queue and is offered again in the next cycle. The workload generator uses
Python's own random number generator, so the testbench draws different
clusters from the same distributions. These figures are predictions and have
not yet been compared with a rate measured on the RTL.
