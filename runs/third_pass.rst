Third pass: widened spine, threshold-voltage ECO, every level rebuilt
=====================================================================

This pass changed four things and then built every level again from synthesis, on a new build machine whose
build folder started empty: runs bank-11, pack-11 and top-11. The partitions ran through ``make`` at seven
threads each, side by side; the top ran stage by stage at eight threads, from its synthesis (by ``make``)
against views of the partitions' clock-tree databases, so that it could route while they did (see "Early
partition views" below). Runs bank-10, pack-10 and top-10 of the session before were built on the same flow
but were lost with that machine before their sign-off runs ended; the figures of theirs that this record
quotes were read from their logs while they ran.

Spine width and the top's global route
--------------------------------------

With a 50.004 um spine, 475 of the pack's 1,045 signal pins lay east of the spine, above ``u_bank0``, and their
wires had to turn west through the 5.4 um channel between the pack and ``u_bank0`` (run top-9). The spine is
now 81.108 um, the pack's pin span, and the die 220.536 x 403.38 um (189.432 x 403.38 before); every pack pin
lies above the spine, and the banks moved east with the keep-out. ``doc/floorplan.rst`` gives the new
coordinates.

============================== ===================== =====================
Top, global routing            top-9 (50.004 um)     top-11 (81.108 um)
============================== ===================== =====================
Overflow                       12,813                0
Global-routing runtime         about 20 minutes      2 minutes 7 seconds
Wirelength                     not recorded          881,046 um
Own logic utilization, placed  34.7% (top-7)         23.2% (9,099 of 39,263 um2)
Setup at SS after the tree     -354.4 ps             -228.8 ps
============================== ===================== =====================

Top-9's tree was built against the routed views of bank-8 and pack-8 and top-11's against the clock-tree views
of bank-11 and pack-11, so the setup figures differ in their partition views as well as in the floorplan.
Top-10, on the same floorplan as top-11 and against the routed views of bank-9 and pack-8, also routed globally
with no overflow (1 minute 28 seconds of global routing, 883,233 um).

The threshold-voltage ECO
-------------------------

The second pass's ECO resized and buffered on the routed bank and then routed incrementally, and the detailed
router broke the layout (399,640 markers at 30% of its first iteration). The ECO is now threshold-voltage swaps
alone, which keep every cell's outline and pins, so that no wire has to move. Three trials on the routed bank
of run bank-9 led there:

1. ``repair_timing -sequence sizeup,vt_swap`` after ``global_route -start_incremental``: repair upsized cells as
   well, and the stage's own outline check stopped with "changed outline"; this is the bad input that shows the
   check working.
2. ``-sequence vt_swap`` alone, writing the repair session's database: the swaps were right, but 87 nets that
   repair had touched came out without their wires; the stage's wire check stopped with "87 nets lost their
   wires".
3. The repair session writes only the list of swaps (``eco_swaps.txt``); a bare session (``eco_apply.tcl``)
   opens the routed database, applies each swap with ``swapMaster``, checks that every routed net keeps its
   wire, and writes ``eco.odb``. With one wire destroyed on purpose, the same check stopped with "1 nets lost
   their wires".

Without ``global_route -start_incremental`` the swap itself stopped in the global router (``addDirtyNet``).
Run bank-10 then swapped 31 cells from RVT to LVT and met the 15 ps margin in the flow's final report (setup
+15.8 ps at SS, hold +1.6 ps at FF), where bank-9 had missed setup by 10.0 ps at sign-off. Its sign-off run was
lost with the machine.

Scan order at the top
---------------------

Equivalence found 14 of the partitions' ``scan_in`` pins changed from the synthesized netlist, because the top's
own scan segment was stitched in front of each partition's chain. Each top segment now follows the partition's
chain (``scan_in[k]`` to the partition, the partition's scan output to the top segment, then ``scan_out[k]``),
found by walking back from the port through placement buffers. The first stitching in the new order left a net
named after a ``scan_out`` port on the partition's side, and the netlist joined the two; the scan shift found
that on chains 12 to 17 (2,162 flip-flops where 2,304 were expected). The final stage now renames any net that
carries a port's name off that port. The scan shift passed on the placed netlists of the new floorplan.

Early partition views
---------------------

``views.tcl`` takes ``FLOW_VIEW_STAGE=cts`` to write the partitions' abstracts and timing views from their
clock-tree databases, with wire parasitics estimated from placement, into ``views_cts/``. The top's stages then
ran by hand with ``FLOW_BUILD_ROOT`` pointing at a folder whose partition ``views`` link to those folders. The
abstracts cannot differ in pins, since the partitions place their pins in their floorplans, and both early
abstracts already block M1 to M6 over the whole partition; the timing views do differ, and the top's tree was
balanced against them. ``signoff`` and the flat timing read the final views. ``make`` alone builds the top
against the final views, so it would not repeat top-11 to the picosecond.

The bank
--------

Run bank-11 repeated bank-9 and bank-10 figure for figure up to the ECO, at seven threads where those ran at
five: 29,792 instances and setup +0.4 ps after the tree, +0.2 ps and hold +4.5 ps at FF after global routing,
and the same detailed-routing markers in each iteration (9,318, 1,234, 857, 26, 7, 7, 0). The ECO then read
-10.0 ps at SS (TNS -39.4 ps, ``u_lookup.same_tag_write`` to ``u_execute.execute_old[17]``), sign-off's figure
of bank-9, swapped 31 cells from RVT to LVT, and the final report read setup +15.8 ps at SS and hold +1.6 ps
at FF, as in bank-10.

``signoff run`` on bank-11 passed every check it ran, setup included (+10.8 ps at SS, hold +1.6 ps at FF, IR
drop, DRC on 36 of 112 windows, LVS, routing, mutants, coverage, 22 of 22 gate-level runs), and printed
``SIGNOFF FAIL`` only because the pending row for the bank's slack was still listed and nothing failed under it.
The row is removed, and a second whole run gave ``SIGNOFF PASS sau_bank`` (27 checks passed, the rest not
applicable). Sign-off reads setup 5.0 ps worse than the flow's final report after the swaps, where the two
agreed to the tenth before them; the cause was not looked into, and the ECO's 15 ps margin covered it.

The pack
--------

Run pack-11 repeated pack-9 up to global routing (setup +1.5 ps at SS, hold +4.5 ps at FF, no overflow) and, for
the first time, routed to the end with no violations, in twelve iterations:

=========== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ====
Iteration   0      1      2      3    4    5    6    7    8    9    10   11
=========== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ====
Violations  15,531 3,945  3,524  565  173  109  85   39   39   6    6    0
=========== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ====

The route took 4 hours 35 minutes, of which the pack's router stood stopped for about an hour: a guard that
this session ran beside the routes stopped it twice while the top's router and the bank's sign-off run left
under 2.5 GB of memory free, and resumed it when memory came back (the machine also had 32 GB of swap file).

On the routed pack the ECO read setup -15.8 ps at SS (24 endpoints, TNS -80.9 ps) and hold -1.0 ps at FF, and
its 15 threshold-voltage swaps (RVT to LVT, five AO222x2, nine buffers and an inverter) met setup at +16.9 ps.
``signoff run`` on that layout passed LVS and routing, whose pending rows are removed, met setup, and missed
hold at FF by 1.0 ps on 4 of 4,178 endpoints (``pk_out_data[89]`` to ``[93]``, each one NOR gate behind an LVT
scan flip-flop of a lane's second stage), in func and shift alike.

The ECO stage now also mends such hold misses (``eco_hold_margin``, 2 ps for the pack in its ECO file): on each
path that misses the margin at FF it slows one cell to the next threshold voltage of the same outline, the
launching flip-flop first and never the capturing one, and keeps the swap only if setup at SS stays at the
margin and hold gets no worse. Two faults showed on the way: the path objects went stale after the first swap,
and the next one crashed the session (signal 11 in ``PathExpanded``), so the stage now takes the cells of every
path by name before it swaps; and ``eco_apply.tcl`` read each line of the swap list as a Tcl list, which drops
the backslashes of escaped instance names, so it found no instance ``g_lane[0].u_lane...stage2_q[27]$_DFF_P_``
and stopped; it now splits the line on blanks. The scan flip-flops are outside the cells that synthesis and
repair may use, and the hold swap does not bar them, since it only changes the flavor of a flip-flop already
placed. The stage then swapped ten flip-flops from LVT to RVT (``SDFHx1_ASAP7_75t_L`` to ``_R``): hold +2.2 ps
at FF and setup still +16.9 ps at SS, on the ECO's parasitics. The bank's hold (+1.6 ps) is above its margin
of 0, so the bank's ECO finds no hold path; its stage was not run again with this code.

A second whole ``signoff run`` on the mended layout passed placement, equivalence, the grid, LVS, electrical,
parasitics and corners, and its slack check passed every item (setup +16.9 ps at SS, hold +2.2 ps at FF, in both
modes) but the pending row, which had nothing left to cover and is removed. The run was then cut off by the end
of the session, so its DRC, gate-level, coverage and mutant checks and its verdict are still to come.

The next session found the build folder intact. Since ``eco.tcl`` and ``eco_apply.tcl`` had changed after the
routes, ``make -j2 FLOW_THREADS=7 sau_bank sau_pack`` ran the ECO, final, GDS and view stages of both partitions
again on the committed flow (commit b67d1a4), on the same routed databases: the bank's ECO again swapped 31
cells and found no hold path under its margin of 0 (hold +1.6 ps at FF), and the pack's again made 15 setup and
10 hold swaps (setup +16.9 ps at SS, hold +2.2 ps at FF). A whole ``signoff run signoff/sau_pack.toml --record -j
4`` on that pack then gave ``SIGNOFF PASS sau_pack: 26 passed`` in 27 minutes; the run's figures are in
``runs/signoff.csv``. A whole run on the rebuilt bank gave ``SIGNOFF PASS sau_bank: 27 passed`` again, with the
same figures as before (setup +10.8 ps at SS, hold +1.6 ps at FF). The pack's run:

===================================== =====================================================
Check or figure                       pack-11, after its hold ECO
===================================== =====================================================
Setup, func, SS / TT / FF             +16.9 / +138.5 / +187.0 ps
Hold, func, SS / TT / FF              +11.0 / +5.8 / +2.2 ps (shift mode alike)
Setup, shift, SS                      +5,086 ps
Clock skew / port skew                50.9 ps / 22.8 ps
IR drop                               0.27% (1.88 mV)
DRC                                   0 on 36 of 64 windows (17,310 markers in 14 rules
                                      that stock blocks break, not judged)
Router violations, LVS                0; LVS passed (metal and vias traced to cell pins)
Coverage, mutants                     100% of lines and branches; 30 of 30, 20 of 20 in control
Utilization                           62.5% (3,428 of 5,520 um2)
===================================== =====================================================

The first whole run on pack-11 left one control mutant alive: ``reset_n_q`` stuck at 1 in the reset of
``stage1_valid_q`` (mutant 111). It shows only when ``rst_n`` is low for a single edge with a group in flight,
since a longer reset clears the stage's input first, and the bench's reset test always held reset for three edges
or more. The pack bench has a new run, ``+test=short_reset``, with one-edge resets in mid-stream, groups in flight,
at the reset edge and right after it. All eight pack runs pass on the RTL; on a copy with the mutant built by
hand, the new run failed (``pk_out_valid 1, expected 0, 4 edges after the first reset edge``) where both reset
runs passed; and ``signoff run --only bench,mutants`` (its own output folder, no verdict) then caught every
mutant, 30 of 30 and 20 of 20 in control, mutant 111 by ``test=short_reset``. The second whole run above
started before the bench changed, so its later checks are not counted.

The top
-------

Run top-11 took the top from its synthesis through placement, the clock tree and global routing against the
clock-tree views of bank-11 and pack-11, at eight threads:

========================= ============= ============ ============= ===========
Stage                     Setup at SS   TNS          Hold at FF    Instances
========================= ============= ============ ============= ===========
Placement                 -6.3 ps       -11.2 ps     (ideal clock) 56,809
Clock tree and hold       -228.8 ps     -34,405 ps   +5.0 ps       73,921
Global routing            -252.9 ps     -58,546 ps   -5.6 ps       73,921
========================= ============= ============ ============= ===========

The worst setup path after global routing runs from ``u_bank1``'s ``xb_ready`` output, which the bank's view
gives 688 ps after the bank's clock pin (itself 332 ps after the top's clock root), through the issue stage's
room check into the enable of the route stage's clock gate ``u_route.u_stage_gate``: 1,756 ps of arrival against
1,503 ps required. The next paths end at the queues' entry gates from ``issue_op[1]``, and at the address
stage's gates. These are the paths that the registered issue-stage stall and the rebudget of the bank's ready
output are for; no repair of the flow closes 250 ps on them, and the top repairs no setup after the tree.

The layout picture of the global-routed top (``runs/sau_grt.png``) shows the top's cells packed into the spine
and the crossbar band between ``u_bank1`` and ``u_bank2`` nearly empty, although the band was sized for the
merge, the queues and the collector. The placer drew them to the spine, toward the request pins and the pack; the
cause of the empty band was not looked into further in this pass.

The detailed router's first iteration took 1 hour 16 minutes and 26 GB and left 34,252 violations (top-9: 84,392
after 2 hours 23 minutes, behind 12,813 overflows), most of them M2 end-of-line keep-outs (11,931) and M2 and M3
shorts and spacings; the second left 7,276. The route was stopped by the end of that session, in its third
iteration.

The partitions' final abstracts differ from the early ones in one respect: their obstructions reach further
toward the pin edges, where the routed pin wires lie: the bank's 0.69 um further north and 0.11 um further south
(0.949 to 72.803 um against 1.057 to 72.113 um), the pack's 0.55 um further west and 0.04 um further north.
Top-11 was routed against the early ones, so its wires could enter those strips; run top-12 below adds the final
obstructions before global routing.

Run top-12: the final obstructions, and the route's pace
-------------------------------------------------------

With both partitions signed off, run top-12 took top-11's clock-tree database, added the partitions' final
obstructions to it (``flow/lib/final_obstructions.tcl``, ten rectangles a partition) and routed it against the
final views (``FLOW_BUILD_ROOT=build/flow``), at ten threads, stage by stage by hand. Its placement and tree are
top-11's, balanced against the clock-tree views.

============================== ================================ ================================
After global routing           top-11 (clock-tree views)        top-12 (final views, obstructions)
============================== ================================ ================================
Overflow, wirelength           0, 881,046 um                    0, 881,160 um
Setup at SS                    -252.9 ps                        -235.2 ps (TNS -58,472 ps)
Hold at FF                     -5.6 ps                          -9.9 ps (TNS -167.5 ps)
============================== ================================ ================================

Hold reads 4.3 ps worse against the final views, as a tree balanced against an early insertion delay leads one
to expect. After global routing the flow also reported pins over the 320 ps slew limit at SS, the worst
(up to 387 ps) on the scan-enable pins of ``g_queue[2]``'s head register; the top repairs nothing after global
routing. The clock tree put 20 delay buffers (about 500 ps at SS) ahead of the top's register tree, to match the
partitions' pins plus the insertion delay of their views (329 ps in the bank's), so the top's flip-flops sit
about 600 to 790 ps after the clock root.

The detailed route took 1 hour 2 minutes for its first iteration (33,582 violations) and 1 hour 30 minutes for
its second (7,362), with about 28 GB. At that pace it could not end, and the top's final stage, GDS and sign-off
could not follow, before the end of the session, so it was stopped in its third iteration. In both iterations
most of the time went to a few tiles: the share from 50% to 60% alone took 18 to 23 minutes.

Global routing had used 18% of M2's tracks and 33% of M3's, but under 2% of M6's and 7% of M7's, and the first
iteration's violations were mostly M2 end-of-line keep-outs (11,775) and M2 and M3 shorts (2,853 and 1,522). A
trial from the same database with the global router's track reserve raised to 60% on M2, 45% on M3 and 20% on
M4 (15% above) moved wire up: M2 and M3 demand fell by 40% and 31%, M5 to M7 took it, wirelength rose 1.2% to
891,949 um, overflow stayed 0 and setup at SS read -233.0 ps (TNS -50,046 ps). Hold got worse: -11.4 ps at FF
and -17.8 ps at SS (TNS -1,947 ps against -167.5 ps), the worst on ``u_bank3``'s L2 outputs to the top's
``l2_3_req_data`` ports, which the top's hold repair after global routing, still to come, will have to take
up. This trial is run top-12a in ``runs/runs.csv``. Its first detailed iteration left 23,260
violations (M2 end-of-line keep-outs 7,980, M2 shorts 831, M3 shorts 454) in 56 minutes, against 33,582 in 62
minutes, at the same ten threads. Its second iteration had not ended when the session closed; at 70% of it the
trial stood at 7,709 violations after 1 hour 4 minutes, where top-12 had stood at 13,310 after 1 hour 8
minutes. The few slow tiles stayed slow (the share from 50% to 60% took 22 minutes). The top's settings now
carry those reserves.

The top's own checks that need no layout
----------------------------------------

``signoff run signoff/sau.toml --only bench,mutants,coverage,rtl`` (its own output folder, no verdict) ran on the
committed RTL while the top routed: the bench passed 14 of 14 items (store 2 cycles, 4 independent atomics a
cycle, same-address integer 1 and float 0.333 a cycle, atomic latency 12), coverage reached 99.9% of lines and
99.9% of branches (3 points in constant functions not counted), and the mutants check caught 100% of the
mutants and of the control mutants, with 11 set aside by the tool's rule (idle RAM pins, unused reads, word
order or scan mode). Its ``rtl`` check could not run, since it reads the top's final database, which does not
exist on this floorplan.

``make scan-shift`` and ``make scan-shift-catches`` passed the final netlists in level order (bank, pack, top),
while ``tests/scan/run.sh`` and ``catches.sh`` read them as top, bank, pack; the Makefile now passes them in the
scripts' order. The second pass's record names ``tests/scan/run.sh`` for its shift, which passed; the script
stops on a netlist whose chains miss the expected lengths, so that run cannot have taken make's order, and its
figures stand. The corrected target has not been run on this floorplan, which has no final top netlist.
