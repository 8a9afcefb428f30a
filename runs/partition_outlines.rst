Partition outlines from the first synthesis
===========================================

The bank's and the pack's outlines were sized from their first synthesis at the specification's utilization
(bank 53%, pack 58%), and each was placed to see whether the figure held.

======== ======== =========== ========== ========== ==================================================
Level    Cells    Buffers     Flip-flops Area (um2)  Estimate
======== ======== =========== ========== ========== ==================================================
bank     21,191   1,404       6,166      3,200      19,000 cells; 19,787 without buffers (+4%)
pack     27,758   2,635       2,081      3,109      22,000 cells; 25,123 without buffers (+14%)
top      45,169   about 5,200 14,377     7,572      13,000 cells; about 40,000 without buffers
======== ======== =========== ========== ========== ==================================================

Buffers are those of ABC, which the floorplan stage removes. The top's own logic is about three times its
estimate: the four bank queues hold 12 entries of 172 bits each (8,400 flip-flops in all), the return collector
2,587 flip-flops, and the merge about 34,000 generic gates before mapping.

Bank
----

The bank came out at 52.9% on its first outline, 134.028 x 73.17 um (3,787 um2 of cells in 7,155 um2 of rows),
and was kept.

Pack
----

The pack was first sized on an earlier RTL of 3,436 um2 and 3,065 flip-flops, at 157.032 x 42.12 um. The RTL then
dropped to 3,109 um2 and 2,081 flip-flops, and the floorplan check failed:

::

   Check: utilization 51.4% (3182 um2 of cells in 6189 um2), allowed 55.5 to 60.5%
   FAIL: utilization 51.4% is outside 55.5 to 60.5%

The width is fixed by the north band, so the height was taken down to 37.8 um (3,182 um2 / 0.58 = 5,486 um2 of
rows over a 154.87 um core, rounded up to 132 rows).

======================== ========= =========== ========== ========== ==============
Pack outline             Rows      Utilization WNS (ps)   TNS (ps)   Overflow
======================== ========= =========== ========== ========== ==============
157.032 x 42.12 um       148       51.4%       +49.5      0          not run
157.032 x 37.8 um        132       57.5%       +34.5      0          0
======================== ========= =========== ========== ========== ==============

Not covered: the figures are at placement with an ideal clock, and the tree, hold repair and routing will add
cells. Timing through the register files rests on their typical-only view with a 10% derate, so it is an
estimate.
