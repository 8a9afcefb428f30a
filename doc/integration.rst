Integration notes
=================

Gouveia-SAU is delivered as a top-level GDS with its two partitions' abstracts. This note lists what you must do
around it when you place it in a shader cluster. The ports and ordering rules are in the interface document.

Clock and reset
---------------

``clk`` is the cluster's core clock at 850 MHz. It enters on the west edge, and every register of the unit is on
it. ``rst_n`` is synchronous, so it must be driven from a register on ``clk`` within the 470 ps input budget.

The L2 end of every link must be reset by the same ``rst_n`` as the unit. The bank numbers its outstanding fills
with hazard-table entries, and a fill answered after a reset would otherwise land in an entry that a new request
has taken. An L2 that keeps its queues through a reset of the unit is not supported.

Hold ``rst_n`` low for at least three cycles. The banks see it through three registers, and an L2 end that left
reset before its bank had entered it could accept a fill request that is answered after the bank's reset.

A reset loses every dirty line. Send a FLUSH and wait for its response before you reset the unit if the data must
reach the L2.

L2 links
--------

Each link carries one bank's requests, in order. The L2 must handle the requests of one link in the order in which
it accepts them, so that a fill that follows an eviction of the same line returns the evicted bytes. It may answer
fill requests in any order. It must return bits 3:0 of a fill request's data unchanged in ``l2_B_rsp_id``.

The L2 must accept requests without waiting for the bank to accept a fill response. A bank can hold a fill
response until its request queue has room, so an L2 that made the one wait for the other could deadlock.

An eviction writes only the bytes whose mask bits are set. A fill response carries the whole line.

Scan
----

The unit has 18 scan chains, stitched by the flow, with ``scan_en`` as the shift enable. Chains 0 to 3 are the
top's own logic, 4 and 5 the pack, and 6 to 17 the four banks. Chain lengths are given in the run records. Hold
``scan_en`` low in functional operation, because it also forces every clock gate open.

Power
-----

The unit's M8 and M9 mesh carries VDD and VSS over the whole die. Connect it to the cluster's grid on M9. The
static IR-drop budget inside the unit is 2% at the top and 1% in each partition, out of the specification's 3%.

Keep-out
--------

A 30 x 30 um region in the north-east corner holds no cells and no routing below M8. It is reserved for the
cluster's process monitor, which you may route to on M8 and M9 only.
