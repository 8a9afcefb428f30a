Integration guide
=================

Gouveia-SAU is the typed image store and atomic unit of one shader cluster. It is a hard macro of 220.536 x
393.39 um in ASAP7, built for 850 MHz at SS, with one clock, one synchronous reset, a request and return interface
on its west edge and four L2 links on its east edge. Inside it are four copies of the bank partition
(``sau_bank``) and one pack partition (``sau_pack``). You receive it as a top-level GDS with abstracts, timing
views, netlists, parasitics and constraints for every level, listed in a manifest. The ports, operations and
ordering rules are in the interface document. This guide covers what you must do around the unit when you place
it in the cluster.

Clock
-----

``clk`` is the cluster's core clock, 850 MHz (1,176 ps). It enters on the west edge on M4, at y = 248.7 um, the
north end of the signal pins, and every register of the unit is on it. The unit has its own clock tree, so treat
``clk`` as one sink with a large insertion delay. Sign-off of run top-20 measured the mean clock arrival at the
top's registers, and the largest offset from that mean among the top's port registers (at most 58.8 ps, 5% of
the period):

======== =================== ==================================
Corner   Mean arrival (ps)   Largest port register offset (ps)
======== =================== ==================================
SS       448.3               43.0
TT       329.5               34.4
FF       263.4               31.8
======== =================== ==================================

Every port budget counts from that mean arrival, not from the ``clk`` pin. Balance the clock of the cluster's
registers that talk to the unit so that they are clocked at the same time as the unit's registers, or take the
difference out of your side of each budget. The unit's timing models carry the insertion delay in their arcs.

========================= ========= ============ =============================================
Ports                     Direction Budget (ps)  Meaning of the budget
========================= ========= ============ =============================================
``req_*``, ``ret_ready``, in        470          Time the cluster may use before the pin
``rst_n``, ``scan_*``
``req_ready``, ``ret_*``, out       530          Time the cluster may use after the pin
``scan_out``
``l2_B_*``                in, out   640          As above, in each direction
========================= ========= ============ =============================================

The budgets are external delays in ``func`` mode, with a minimum external delay of zero on every port. In
``shift`` mode every port has 4,000 ps each way.

Each L2 link passes through the top's strip of port buffers to its bank. Version 2 of the bank's budgets
gives the link's control inputs 720 ps for setup and -30 ps for hold at the bank's pins (see "Bank budget
versions"), which changes only how the time is shared between the top and the bank. The budgets at the unit's
``l2_B_*`` ports, which are the ones that you must meet, stay at 640 ps each way with a minimum of zero.

Reset
-----

``rst_n`` is synchronous and active low. Drive it from a register on ``clk``, within the 470 ps budget, and hold
it low for at least three consecutive rising edges. The banks see it through three registers, and the L2 end of a
link, which sees it directly, must not leave reset before its bank has entered it.

Reset the L2 end of every link with the same ``rst_n``. The bank numbers its outstanding fills with hazard-table
entries, and a fill answered after a reset would land in an entry that a new request has taken. An L2 that keeps
its queues through a reset of the unit is not supported.

The ports behave as follows around a reset:

================================ =================================================================================
When                             What the ports do
================================ =================================================================================
Every edge with ``rst_n`` low    No transfer takes place on any port
After the first such edge        ``req_ready`` and ``ret_valid`` are low
After the third such edge        ``l2_B_req_valid`` and ``l2_B_rsp_ready`` are low. Until then the L2 end, which
                                 is already in reset, must ignore them
After ``rst_n`` rises            Each bank clears the valid bits of its 128 lines, one a cycle. ``req_ready``
                                 and every ``l2_B_rsp_ready`` stay low until all four banks have finished, at
                                 most 140 cycles
First ``req_ready`` high         A request held since the first cycle after reset is accepted at this edge
================================ =================================================================================

A reset loses cached lines, dirty data, outstanding fills and requests in flight. Send a FLUSH and wait for its
response before you reset the unit if the data must reach the L2. The descriptor table is not cleared, but its
contents are unknown after a reset, so write every entry that you use again with CONFIG.

L2 links
--------

Link ``B`` serves bank ``B`` and leaves the east edge beside ``u_bankB``. Each link carries two kinds of request
and one kind of response.

===================== ======================= ==================================================================
Message               Fields                  What the L2 does
===================== ======================= ==================================================================
Eviction              ``req_write`` high,     Writes the bytes whose ``req_mask`` bit is set, and only those
                      ``req_addr``,
                      ``req_mask``,
                      ``req_data``
Fill request          ``req_write`` low,      Reads the whole line and answers it with a fill response that
                      ``req_addr``, fill ID   carries the fill ID
                      in ``req_data[3:0]``,
                      ``req_mask`` zero
Fill response         ``rsp_id``,             Sent by the L2, with the whole line in ``rsp_data``
                      ``rsp_data``
===================== ======================= ==================================================================

``req_addr`` is the line address, byte address bits 31:5. The fill ID is the number of the hazard-table entry
that waits for the line, so a link has at most 16 fills outstanding, each with its own ID. Return the four bits
unchanged in ``l2_B_rsp_id``. Send exactly one fill response for each fill request. Any other response is
forbidden, and the bank drops one whose ID names an entry that is not waiting for a fill. ``l2_B_rsp_ready``
stays high for it.

Order
~~~~~

Handle the requests of one link in the order in which you accept them. A fill that follows an eviction of the
same line must return the evicted bytes. Fill responses may come back in any order, and the links are independent
of each other. Until a FLUSH, the L2 may hold old data for any line that the unit has written. The FLUSH response
leaves the unit once every dirty line has been accepted by its link, so an eviction that the L2 has accepted must
be visible to whatever the cluster orders after that response.

Back-pressure
~~~~~~~~~~~~~

Both directions use valid and ready, and a transfer takes place at a rising edge at which both are high and
``rst_n`` is high. Hold valid and the payload stable until the transfer. Accept requests without waiting for the
bank to accept a fill response. A bank can hold a fill response, with ``l2_B_rsp_ready`` low, until its own
request queue has room, so an L2 that made the one wait for the other can deadlock. Under these rules the L2 link
model of the protocol models document reaches no deadlock, on the assumption that the L2 always answers in the
end.

Power
-----

The unit has two supplies, ``VDD`` and ``VSS``. The floorplan document's section "Power grid" gives the grid:
rails on M1 and M2, straps on M5 and M6 at every level, vertical M7 straps of 0.544 um at a 2.7 um pitch over the
whole die, and an M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch that carries both supplies over the whole
die, keep-out included.

The cluster feeds the unit only through the top's supply pins, which lie on the M9 straps of the mesh. Each pin
is a 1.6 x 1.6 um square where an M9 strap crosses an M8 strap of the same supply, so that the via stack under it
is complete. The pins stand in rows across the die, a row of each supply every 43.2 um, with the ``VDD`` and
``VSS`` rows alternating 21.6 um apart, and none lies in the keep-out. In runs top-18 and top-20, ``VDD`` has
180 pins and ``VSS`` 178, in nine rows each across the 20 M9 straps of each supply. Land the cluster's grid on every pin. The
drop in the cluster's grid up to the pins is outside the unit's budget. Take the shapes from the abstract that you
receive, not from this guide.

The static IR-drop limit is 3% of the supply, shared as 2% at the top and 1% in each partition. With ideal
supplies at those pins, sign-off of run top-20 read 1.53% on ``VDD``, worst at the descriptor table, and 1.43% on
``VSS``, worst in ``u_bank3``. The partitions read 0.85% on ``VDD`` and 0.87% on ``VSS`` (run bank-20), and
0.25% and 0.27% (run pack-17).

Keep-out and routing layers
---------------------------

A 30 x 30 um keep-out fills the north-east corner (x from 190.536 to 220.536 um, y from 363.39 to 393.39 um). It
holds no cells and no routing below M8, and is reserved for the cluster's process monitor. Place the monitor
there and reach it on M1 to M7 across the die's north or east edge. The unit's M8 and M9 mesh crosses the
keep-out, so those two layers stay blocked over it.

=================== ==========================================================================================
Layers              Use inside the unit
=================== ==========================================================================================
M1 to M7            The unit's cells and signal routing (M2 to M7), clock nets on M4 and above. Blocked to the
                    cluster, except in the keep-out
M8, M9              The unit's power mesh only. Blocked to the cluster, except for the power pins on M9
Signal pins         M4 and M6. ``req_*``, ``ret_*``, ``clk``, ``rst_n`` and ``scan_*`` on the west edge,
                    between y = 98.7 and 248.7 um, and ``l2_B_*`` on the east edge beside ``u_bankB``
=================== ==========================================================================================

The top's abstract blocks each of these layers over the whole die, and leaves M1 to M7 and the threshold-voltage
layers open over the keep-out. Do not route signals over the unit.

Scan
----

The unit has 18 scan chains, stitched by the flow after synthesis, with ``scan_en`` as the shift enable. Every
flip-flop is a mux-D scan flip-flop. Chains 0 to 3 hold top flip-flops only. Chains 4 and 5 run through
``u_pack``, and chains 6 to 17 through the banks, three each (6 to 8 through ``u_bank0``, 9 to 11 through
``u_bank1``, 12 to 14 through ``u_bank2`` and 15 to 17 through ``u_bank3``). After its partition, each of these
chains passes through a segment of top flip-flops before it reaches ``scan_out[k]``.

======== ============= ========================= ================= =================
Chains   Partition     Flip-flops in the chain   In the partition  At ``scan_out``
======== ============= ========================= ================= =================
0 to 3   none          2,379 each                none              inverted
4        ``u_pack``    2,379                     1,040             inverted
5        ``u_pack``    2,362                     1,041             as shifted in
6 to 17  ``u_bankB``   2,379 each                2,273 or 2,271    inverted
======== ============= ========================= ================= =================

The lengths are those of run top-20 with bank-20 and pack-17. On the final netlists of these runs the scan shift
simulation passed a marker, 0011 and a random pattern through all 18 chains. Every scan flip-flop inverts,
because the kit's scan flip-flops have only a QN output, so a chain of odd length delivers its data inverted and
chain 5, of even length, delivers it as shifted in.

To shift, hold ``scan_en`` high, drive ``scan_in[k]`` and clock ``clk``. The bit applied at one edge appears on
``scan_out[k]`` after as many edges as the chain has flip-flops, so 2,379 edges load or unload every chain.
``scan_en`` also forces every clock gate open. Hold it low in functional operation.

The shift mode's constraints are those of ``sau_shift.sdc`` in the hand-off:

=============================== ==================================================
Constraint                      Value
=============================== ==================================================
Clock period                    10,000 ps
Clock uncertainty               35 ps setup, 8 ps hold
``scan_en``                     held at 1
Every port                      4,000 ps each way, from the mean clock arrival
Derates                         5% on cells and nets, 10% on the register files
=============================== ==================================================

In run top-20's sign-off, shift mode had +5,306.7 ps of setup slack at SS, and hold slack of +0.8 ps at SS and
+2.3 ps at FF, the same as ``func`` mode's. The worst hold path at SS and TT runs from ``scan_in[0]`` into the
first flip-flop of chain 0, ``ret_data[84]``. The cluster's scan data at ``scan_in[0]`` must change no earlier
than the mean clock arrival, as the minimum input delay of 0 ps says, since the unit holds it by only 0.8 ps. The
unit has no capture-mode constraints and no test patterns.

Hand-off views
--------------

``make handoff`` builds the hand-off from the final databases of the three levels into ``build/handoff/``, one
folder a level. Name the run that made the databases, for all levels at once or for each::

    make handoff HANDOFF_RUN_sau_bank=bank-20 HANDOFF_RUN_sau_pack=pack-17 HANDOFF_RUN_sau=top-20

The partitions in a hand-off must be those that the top was signed off with, because ``make handoff`` holds their
views to the checksums that the top's sign-off recorded (see "Reading the manifest"). For top-20 these are
bank-20 and pack-17. The hand-off of these three runs, from commit ff3c344, passed both checks (32 views; 13 files
the same as those that the top's sign-off read); its manifest is in ``runs/handoff_manifest_release.tsv``.

============================= ===================================================================================
File                          Contents
============================= ===================================================================================
``LEVEL.gds``                 Layout, with the kit's cells and, at the top, the partitions' layouts merged in.
                              The register files have no layout and stay black boxes
``LEVEL.lef``                 Abstract, with each used layer blocked over the whole outline (at the top, M1 to
                              M7 are open over the keep-out)
``LEVEL_SS.lib``,             Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
``LEVEL_TT.lib``,             written in an OpenROAD session of its own from the final database and its
``LEVEL_FF.lib``              parasitics, with the clock's source latency at zero
``LEVEL.v``                   Final netlist, without tap and fill cells
``LEVEL.spef``                Extracted parasitics, for every corner
``LEVEL_func.sdc``,           Constraints of the two modes (top and pack)
``LEVEL_shift.sdc``
``sau_bank_v1_MODE.sdc``,     The bank's constraints in both budget versions
``sau_bank_v2_MODE.sdc``
``LEVEL_scan_chains.txt``     Each chain's number and length
``manifest.tsv``              One row for each file above
============================= ===================================================================================

The partitions' abstracts and timing models are copied from their flow builds, which is where the top's
sign-off read them. The top's own are written by ``make handoff``. Its timing models are written from
constraints without ``set_driving_cell``, which the model would otherwise add into every arc, and with
``scan_en`` free, so that they also hold the scan paths.

One SPEF serves every corner, because the kit has one set of extraction rules with a single process model.
Sign-off extracts the same file for SS, TT and FF. For runs bank-16, pack-16, top-18 and top-20, the flow's
parasitics and sign-off's files differ only in their date line.

Each SDC sources the sign-off tool's SDC helper (``/opt/signoff/sdc.tcl``) and sets its budgets with
``at_mean_arrival clk``, which times them from the mean clock arrival at the registers once the tree is built.
Outside the project's machine, you need that helper or an equivalent that sets the same reference.

Reading the manifest
~~~~~~~~~~~~~~~~~~~~

``build/handoff/manifest.tsv`` is a tab-separated table with a header row.

============ ============================================================================================
Column       Meaning
============ ============================================================================================
``file``     Path below ``build/handoff/``
``level``    ``sau``, ``sau_bank`` or ``sau_pack``
``view``     ``gds``, ``lef``, ``liberty``, ``netlist``, ``spef``, ``sdc`` or ``scan``
``corner``   ``SS``, ``TT`` or ``FF`` for a timing model, ``all`` for parasitics, otherwise ``-``
``mode``     ``func`` or ``shift`` for constraints, otherwise ``-``
``version``  The bank's budget version (``v1``, ``v2``), otherwise ``-``
``bytes``    File size
``sha256``   SHA-256 checksum of the file
``source``   The flow or constraint file it was copied from, or ``written`` for the top's own views
``run``      The run that made the level's final database, as ``HANDOFF_RUN`` named it
``commit``   The commit of the checkout that ran ``make handoff``, with ``-dirty`` if it had uncommitted
             changes
============ ============================================================================================

Check a delivery with ``sha256sum`` against the ``sha256`` column. ``make handoff`` fails, and writes
``manifest_incomplete.tsv`` in place of ``manifest.tsv``, if any view is missing, empty, cut short or of the
wrong corner. It then compares the manifest with the checksums that the top's sign-off recorded for the layouts,
partition views and constraints that its configuration names, and fails on any difference. ``make
handoff-catches`` shows each of these failures on a bad copy.

Bank budget versions
~~~~~~~~~~~~~~~~~~~~

The bank's port budgets come in two versions, and the hand-off ships both. Version 1 is derived in the floorplan
document, section "Port budgets, version 1", from the longest top-level routes. Version 2 is the one rebudget
from flat timing with extracted parasitics at both levels that the specification asks for. The floorplan
document gives its reasons in section "Port budgets, version 2". It changes only the link's control inputs
(``l2_req_ready``, ``l2_rsp_valid`` and ``l2_rsp_id``), and every other port keeps its version 1 budget:

=============================== ========= ============ ============
Input delay at the bank's pins  Mode      Version 1    Version 2
=============================== ========= ============ ============
Maximum (setup)                 ``func``  680 ps       720 ps
Minimum (hold)                  ``func``  0 ps         -30 ps
Maximum (setup)                 ``shift`` 4,500 ps     4,500 ps
Minimum (hold)                  ``shift`` 0 ps         -30 ps
=============================== ========= ============ ============

The flow and sign-off read version 2, and the bank's sign-off configuration holds the link's control inputs to
version 2's window in both modes, so a bank constrained with version 1 fails sign-off's ``sdc`` check. Time a bank
with the version that it was built on. Bank-20, which top-20 was signed off with, was built on version 2
(``SIGNOFF PASS sau_bank``, setup +16.7 ps at SS and hold +1.9 ps in both modes). Bank-16, which top-18 was
signed off with, was built on version 1.

Known limits
------------

Sign-off passes at each level: ``SIGNOFF PASS sau`` on run top-20 (29 checks), ``SIGNOFF PASS sau_bank`` on run
bank-20 (27 checks) and ``SIGNOFF PASS sau_pack`` on run pack-17 (26 checks). Over both modes, run top-20's
sign-off reads a worst setup slack of +2.1 ps at SS and a worst hold slack of +0.8 ps at SS and +2.3 ps at FF.
These three runs come from one build that ran on three commits of the flow (the README, "Release 1.0"); a
rebuild of one commit from an empty build folder has not run to the end.

* **Flat timing.** Flat timing of top-20 with bank-20 and pack-17 expanded, on each level's final netlist and
  sign-off's extracted parasitics, reads non-negative slack at every port of every bank and of the pack, in both
  modes at SS and FF. The thinnest are the L2 inputs: setup +40.2 ps at SS at ``u_bank3``, hold +6.0 ps at FF at
  ``u_bank1``.
* **Thin hold at the scan input.** ``scan_in[0]`` into ``ret_data[84]`` holds by +0.8 ps at SS (see "Scan").
* **Partition timing views.** Each input of a partition view has a single setup and hold value, taken at an
  ideal input transition. At the top the banks' inputs see up to about 120 ps, so through the views the top
  reads their setup up to 101 ps better than flat timing does, and the hold of a few inputs up to 24 ps worse
  (``make view-timing`` on top-20). Judge the partitions' ports by flat timing.
* **Image columns.** No bank hash spreads every image column evenly at the common widths of 1,280 to 3,840
  texels. The worst columns need 2.07 cycles a store against 2.0, which the top testbench measured on the most
  uneven columns.
* **Register-file views.** The kit ships the 21 register files with a typical timing view only. Every timing
  figure through them carries a 10% derate and is an estimate, at every corner.
* **Line writes behind a waiting atomic.** With two store-data slots, a stream of line writes to a bank behind an
  atomic that waits for its fill runs at two in every five cycles. The protocol models document derives this
  rate from the bank's grant rule, and it was not measured.
