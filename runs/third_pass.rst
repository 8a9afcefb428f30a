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

Run top-13: the top routed, streamed and signed off, however dirty
-----------------------------------------------------------------

Run top-13 took trial top-12a's global route (top-11's placement and tree, the partitions' final obstructions and
views, and the track reserves of commit a174e5f, which the top's settings carry) and routed it in detail at
fourteen threads, by hand with the committed stage scripts (``flow/lib/route.tcl``, ``eco.tcl``, ``final.tcl``)
and the stream recipe of the Makefile. To leave time for the final stage, the GDS and a whole sign-off run in one
session, the detailed route was capped at three iterations (``route_iterations`` set to 2 in a wrapper around
``flow/lib/route.tcl``); ``make`` sets no cap and routes until the router stops.

============================ =============== =============== ===============
Detailed routing, top-13     Violations      Time            Memory
============================ =============== =============== ===============
Pin access and set-up        \-              6 min           3.4 GB
Iteration 0                  23,260          37 min          29 GB
Iteration 1                  3,753           54 min          34 GB (peak)
Iteration 2                  2,619           46 min          29 GB
============================ =============== =============== ===============

The same iterations took 56 and (at 70%) 64 minutes at ten threads in the trial, and gave the same counts. The
2,619 violations left are mostly M2 end-of-line keep-outs (1,176), M3 metal spacing (282), M2 end-of-line
spacing (207), M4 end-of-line keep-outs (150) and M2 shorts (92). They lie spread over the spine, with at most
166 in any 20 um square, so they come from the spine's density as a whole rather than from one spot. The routed
wire is 747,273 um with 776,458 vias, and the router's antenna check found no violations.

The top has no ECO settings, so the ECO stage passed the routed database through. The final stage took 6 minutes
and the stream 1 minute. The flow's final report, on its own extraction read back for each corner, gives setup
-247.7 ps at SS (TNS -47,663 ps) and +181.2 ps at FF, hold -26.9 ps at SS and -19.8 ps at FF, and 73 pins over
the 320 ps slew limit (up to 488 ps). ``runs/sau_final.png`` is the routed top.

``scripts/report_physical.tcl`` on the final database: utilization of the top's free area 28.0% (10,987 of
39,263 um2), SLVT share 0% (0 of 65,851 cells), channels 2.86 um between the banks of each pair and 5.40 um from
``u_bank0`` to ``u_pack`` (at most 12 um), and the keep-out holds no cell, pin or net below M8 (top-9 had one
signal net there).

The scan shift simulation (``tests/scan/run.sh`` on the final netlists of top-13, bank-11 and pack-11) shifted a
marker, 0011 and a random pattern through all 18 chains and reported SCAN PASS: chains 0 to 3 hold 2,304 of the
top's flip-flops each, the pack's two chains 2,304 and 2,301 (1,040 and 1,041 inside the pack), and each bank's
three chains 2,304 (2,162, 2,162 and 2,160 inside).

Flat timing of top-13
~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.sh`` read the final netlists of top-13, bank-11 (once for each of the four bank instances,
with its instance path) and pack-11 with their extracted parasitics, in both modes at SS and FF. It ran twice:
on the flow's final parasitics (``--source flow``), as soon as the top's final stage had ended, and on
sign-off's (``--source signoff``, make's default) once the top's sign-off run had extracted them. The func SS
tables of the two runs are the same to the tenth of a picosecond.

============ ============== ================= ============== =================
Session      Setup WNS      Setup TNS         Hold WNS       Hold TNS
============ ============== ================= ============== =================
func SS      -263.4 ps      -49,332 ps        -17.5 ps       -41.2 ps
func FF      +179.8 ps      0                 -24.6 ps       -403.3 ps
shift SS     +5,108.8 ps    0                 -17.5 ps       -41.2 ps
shift FF     +5,473.8 ps    0                 -24.6 ps       -403.3 ps
============ ============== ================= ============== =================

Worst slack through the banks' pins, func (ps; from ``ports.txt``):

======== ====================== ====================== ====================== ======================
Bank     Crossbar in, setup SS  Ready out, setup SS    L2 in, setup SS        Hold FF, worst group
======== ====================== ====================== ====================== ======================
u_bank0  +321.9                 -218.3                 -119.8                 +6.4 (L2 out)
u_bank1  +415.4                 -263.4                 -95.5                  +15.5 (L2 out)
u_bank2  +324.5                 -165.9                 -121.3                 -24.6 (return out, 6 pins)
u_bank3  +66.6                  -191.2                 -148.8                 -6.3 (other out, 2 pins)
======== ====================== ====================== ====================== ======================

Against top-9's figures on the old floorplan (crossbar inputs -1,596 ps and the ready output -592 ps at SS,
ready-output hold down to -228 ps at FF), the widened spine and the new tree moved the crossbar inputs to a
positive margin and halved the ready output's miss; the ready output's hold now has 127 ps or more. The worst
bank is ``u_bank1``, on its ready output (-263.4 ps at SS, through the issue stage into the queues' entry gates),
and ``u_bank3`` is worst on its L2 inputs (-148.8 ps) and on hold at FF: -6.3 ps on two other outputs
(its scan output into the return collector) and -3.8 ps on its L2 outputs (74 pins below zero). The pack's pins
pass at both corners (setup +66.5 ps, hold +36.1 ps at the least).

Each session ends with the script's own FAIL: on each bank's ready output (and at FF on two more groups of
``u_bank2``), path search finds a worse slack than the bound that the script takes from the slacks of the pin's
loads (hold at FF through ``u_bank0/xb_ready``: 169.4 ps by path search, 214.3 ps at its only load). A probe
session showed that the path found runs through that very load, ``place15915/A``, whose own min slack OpenSTA
reads as 214.3 ps, so the bound's premise (a load's slack is at most that of any path through it) does not hold
here. The cause was not found; the tables report the path search's value, the lower of the two, and the check
stays failed.

Sign-off of top-13
~~~~~~~~~~~~~~~~~~

``signoff run signoff/sau.toml --record -j 10`` ran on top-13's final database and GDS, with the final views and
layouts of bank-11 and pack-11, while the flat timing and the scan shift ran beside it. Its pending rows were
those of commit a174e5f, written for run top-12 before the top had a layout; they were rewritten for top-13 after
the run (``signoff/pending``).

Passed: lock, design, bench (14 of 14), structure, equiv (6 of 6, compared with ``scan_en`` at 0; the chains'
outputs not compared), coverage, crossings, gatesim (22 of 22), placement, mutants, grid, parasitics, corners,
power, rtl, exceptions, constrained and sdc. Not applicable: antenna (the kit has no rules), rebuilt and frozen
(nothing listed).

Failed, and not on the pending list, so the verdict is a FAIL:

- clocks: at TT, 51 of 13,452 register clock pins have more than the 60 ps clock slew limit, the worst 100.8 ps
  at ``g_queue[0].u_queue.entry_record[407]``, behind the leaf buffers of queue 0's entry clock gates (about ten
  flip-flops a leaf net). The cause was not analysed.
- macros: ten differences for each partition between the abstract in the top's database and the final LEF (the
  obstructions on M2 to M6 and more). Top-13's masters are the clock-tree abstracts with the final obstructions
  added (``flow/lib/final_obstructions.tcl``), which sign-off rightly reads as a different abstract. A top placed
  against the final views, as ``make sau`` does, carries the final LEFs.

Failed on the pending list (open):

- size: 41,341 cells against 39,000, as before.
- electrical: 73 pins over the 320 ps slew limit at SS in both modes, up to 488 ps. Sixty are inverters after
  queue 3's head-data flip-flops (seven more queue 2's), which drive the crossbar nets south to ``u_bank3``'s pins;
  the top repairs nothing after global routing.
- slack: setup -247.7 ps at SS (``issue_op[1]`` into queue 0's entry gates; 1,065 of 30,007 endpoints, TNS
  -47.05 ns), which the flow's final report gave to the tenth; hold -19.8 ps at FF and -13.3 ps at TT
  (``u_bank2``'s return data into the collector) and -9.0 ps at SS (``u_bank3``'s scan output into a collector
  flip-flop's scan input), and output hold -5.5 ps at SS and -3.8 ps at FF on ``u_bank3``'s L2 outputs. Shift
  mode has the same hold misses and meets setup (+5,111.5 ps at SS). Setup passes at TT (+82.3 ps) and FF
  (+194.3 ps), where the worst path is the L2 input ``l2_3_rsp_id[1]`` into ``u_bank3``.
- routing: 2,362 violations in 23 rule and layer items (the router counted 2,619), no open net, no wire
  outside the die or above M7.
- lvs: the GDS's metal traced to the cells' pins found 110 shorts (clock, supply and signal nets), the
  router's violations that iteration 2 left.
- drc: 185 markers in 12 judged rules on 189 of the die's 943 windows (M4 spacing 84, V4 spacing 49, M4 bends
  28, and fewer in nine more); 122,379 markers in 17 rules that stock blocks break too are not judged.
- ir: static drop 4.1% on VDD (29.0 mV at ``u_bank1``) and 3.9% on VSS (27.1 mV at ``u_bank2``) against the
  top's 2%. The supplies enter only at the top's ten M9 pin shapes a rail, and the worst points lie over the banks
  in the middle of the die's height.

The run ended with ``SIGNOFF FAIL sau (not signed off): 20 passed; failed: macros, clocks; open: size, routing,
ir, drc, lvs, slack, electrical`` after 2 hours 22 minutes (DRC's 189 windows and the routing check's tiles took
most of it; its main process held 20 GB). Its 17 figures are in ``runs/signoff.csv``: die 88,960 um2, cell area
10,752 um2, wire 747,270 um, power 190 mW, setup -0.248 ns, hold -0.020 ns.
