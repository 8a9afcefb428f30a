First pass to GDS
=================

The partitions were taken from their final placements (runs bank-6 and pack-6) through port buffering, the clock
tree, repair at SS and FF, global and detailed routing, fill, extraction, views and GDS. The top was taken from
synthesis to GDS against partition views written from the partitions' clock-tree stage, because their routed
views did not exist yet. Every stage ran at four threads unless the table says otherwise.

Clock tree and repair
---------------------

The bank's first clock tree clocked its register files 130 ps after the flip-flops that write them. Their clock
buffer stood beside the leaf buffer it was fed from, and 90 ps of wire (at FF) lay between that buffer and the
macros' clock pins. Hold repair then needed 5,220 buffers, reached the buffer limit (RSZ-0060) and still missed
by 100 ps. With the buffer moved to the clock pins, hold was met with 5,900 buffers and a limit of 40%.

::

   before:  u_data0.u_macro/wdata_in[57]   hold -134.5 ps at FF, 5,554 failing endpoints with a 10 ps margin
   after:   hold +5.0 ps at FF (5 ps margin), 4,227 endpoints repaired

Of the 3,070 hold misses without a margin, 1,425 were scan inputs, where one flip-flop's output drives the next
one's scan input directly across two clock-gate branches, and 621 were register-file inputs.

The pack's global route overflowed 105 times with the kit's 25% track reserve, all near its pin edge, and the
stage stopped (GRT-0116). With 15% and congestion allowed it routed with no overflow.

Detailed routing
----------------

The full detailed route of the bank took 2 hours 59 minutes at four threads and ended with no violations:

=========== ====== ====== ====== ==== ==== ==== ==== ====
Iteration   0      1      2      3    4    5    6    7
=========== ====== ====== ====== ==== ==== ==== ==== ====
Violations  14,661 2,645  1,738  63   7    6    6    0
=========== ====== ====== ====== ==== ==== ==== ==== ====

That database was lost. ``flow/lib/route.tcl`` had been edited while the run was reading it, and OpenROAD reads
its main script as it goes, so after routing it ran a line of the new file that needed a variable the old file
never set (``can't read "route_options"``), and make deleted the unfinished output. A running stage's scripts
must not be edited.

The pack's full route had 21,980 violations after the first iteration, then 7,579, 6,778, 2,946, 2,417 and
2,217, each iteration taking 10 to 50 minutes. Both partitions were therefore routed again with the router
stopped after its first iteration (``route_iterations`` in their settings), so that every level reaches a GDS in
this pass. Those layouts carry that iteration's violations, and the sign-off runs count them.

Top
---

The top's global route left 7,243 overflows with the 15% reserve (5,027 of them on M3), after 30 extra
iterations. Repair on global-route parasitics added wire buffers over the partitions, where the legalizer found
no row within reach (DPL-0036 on 79 buffers) after 25 minutes, so the top skips that repair and its detailed
route stops after the first iteration as well. Setup is not repaired after the tree (see the top clock tree
trials).

Sign-off
--------

``signoff run`` ran whole on both partitions, on the layouts with the bounded routes (runs bank-8 and pack-8).
The top has no detailed route, so it has no whole run.

=============================== ======================== ========================
Figure                          Bank (bank-8)            Pack (pack-8)
=============================== ======================== ========================
Verdict                         FAIL                     FAIL
Failed checks                   routing, drc, lvs,       routing, drc, lvs, slack
                                slack, electrical
Die / core area (um2)           9,806.8 / 9,363.9        5,935.8 / 5,519.6
Utilization (signoff)           65.7%                    62.7%
Setup WNS, SS                   -51.8 ps (32 endpoints)  -25.2 ps (15 endpoints)
Hold WNS, FF                    -1.9 ps (2 endpoints)    +0.7 ps
Router markers                  10,358                   7,311
DRC markers beyond stock        425                      718
LVS shorts                      919                      353
Power                           40.4 mW                  11.9 mW
IR drop                         0.95% (limit 1%)         0.28% (limit 1%)
Clock latency / skew, SS        315 / 61 ps              237 / 49 ps
Mutants (all / control)         100% / 100%              100% / 95%
Lines and branches              100% / 100%              100% / 100%
SLVT share                      0%                       0%
=============================== ======================== ========================

Bench, gate-level simulation, equivalence, crossings, constraints, clocks, grid, placement and power passed on
both. The partitions' own checks (``scripts/report_physical.tcl`` on ``final.odb``) fail their utilization
targets: 66.5% in the bank against 53%, and 62.7% in the pack against 58%, after 958 and 1,044 port buffers and
5,900 and 1,577 hold buffers. An early run on the top's global-routed database passed its five constraint checks
(lock, placement, exceptions, constrained, sdc).

Every failed check stands in ``signoff/pending`` with its figure and cause. The rows were written while the runs
were under way, so both runs still print FAIL rather than OPEN.
