Second pass: hold repair, track reserves, routed top
=====================================================

This pass changed three things in the flow and ran every level again from its clock-tree stage: the partitions
as runs bank-9 and pack-9 on the partitions' final placements (the placements of runs bank-8 and pack-8), and
the top as run top-9 from its placement against the routed views of bank-8 and pack-8, since the new partition
routes were not finished when the top started. Bank-9 ran at five threads, pack-9 at four and top-9 at six.

Hold repair with the kit's delay cells
--------------------------------------

The cell list that keeps weak cells out of synthesis (``*xp*``) also kept the kit's delay cells HB1xp67 to
HB4xp67 out of hold repair, which therefore built every delay from BUFx2 cells. The flow now frees the delay
cells for hold repair only and bars them again afterwards (``repair_hold`` in ``flow/lib/corners.tcl``).

============ ================== ==================================== ================================
Level        Endpoints to mend  Before (plain buffers)               After (delay cells allowed)
============ ================== ==================================== ================================
bank         4,227              5,900 buffers, hold met (+5.0 ps)    680 cells, hold met (+5.0 ps)
pack         710                1,171 buffers                        711 cells
top          9,608              20,670 buffers, hold still -57.6 ps  4,724 cells, hold +5.4 ps at SS
                                at FF and -30.3 ps at SS (RSZ-0064)  and +3.2 ps at FF
============ ================== ==================================== ================================

The top's figures come from its clock-tree stage on the same placement (top-9), first with plain buffers and
then with the delay cells. The top then has 72,410 instances instead of 82,109. Cell area barely changed in the
partitions (bank 6,042 um2 against 6,095 um2 after the tree), since one delay cell replaces several buffers of
about its area; the gain is in instances, nets and pins that the router must reach.

Track reserves of global routing
--------------------------------

With a reserve of 15% on every layer, global routing put most of the partitions' wires on M2 and M3 and left M5
nearly empty, and the detailed router's first iteration left its markers mostly on M2 (end-of-line keep-outs,
shorts). Each level now sets a reserve for each layer (``route_layer_adjustments``). The trials below ran global
routing alone on the clock-tree databases, without pin access, and give the demand as a share of each layer's
capacity after the reserve.

======= ======================================= ===== ===== ===== ===== ===== ========
Level   Reserves M2 / M3 / M4 / M5 / M6          M2    M3    M4    M5    M6    Overflow
======= ======================================= ===== ===== ===== ===== ===== ========
bank    0.15 on every layer                     44%   39%   36%   12%   38%   0
bank    0.5 / 0.35 / 0.2 / 0.1 / 0.1 (kept)     52%   47%   45%   18%   41%   0
pack    0.15 on every layer                     60%   50%   32%   11%   20%   0
pack    0.5 / 0.35 / 0.2 / 0.1 / 0.1            overflow; extra iterations not ended after 9 minutes
pack    0.6 / 0.45 / 0.25 / 0.1 / 0.1           overflow; extra iterations not ended after 9 minutes
pack    0.25 / 0.15 / 0.15 / 0.1 / 0.1          63%   50%   35%   11%   21%   0
pack    0.3 / 0.25 / 0.15 / 0.1 / 0.1 (kept)    64%   54%   37%   13%   21%   0
======= ======================================= ===== ===== ===== ===== ===== ========

The shares rise because the reserve shrinks each layer's capacity; the demand itself moved: the bank's M2
demand fell from 97,740 to 68,055 and the pack's from 103,888 to 89,720 routing units, onto M4 to M6. The pack's
short nets keep to the lower layers, so its reserves are milder than the bank's.

The detailed router's first iteration then left these markers:

====== ================================== ==================================
Level  Before (bank-8, pack-8)            After (bank-9, pack-9)
====== ================================== ==================================
bank   14,661                             9,318
pack   21,980                             15,531
====== ================================== ==================================

The bank and pack trials ran on different clock-tree databases: the bank's on the one with delay-cell hold
repair, the pack's on pack-8's, with plain buffers.

Partitions
----------

The bank (bank-9) routed to the end with no violations after seven iterations in 2 hours 17 minutes at five
threads, against eight iterations and 2 hours 59 minutes at four threads before:

=========== ====== ====== ====== ==== ==== ==== ====
Iteration   0      1      2      3    4    5    6
=========== ====== ====== ====== ==== ==== ==== ====
Violations  9,318  1,234  857    26   7    7    0
=========== ====== ====== ====== ==== ==== ==== ====

The pack's router (pack-9) first ran without a bound: 15,531 markers after the first iteration, against
21,980 before. It was stopped in its second iteration and run again bounded at four iterations (iterations 0
to 3), so that it would end within this session; the second run repeated the first iteration's count exactly
and left 3,945 markers after the second iteration (7,579 before). While the top's detailed route held 26 GB,
free memory fell below 1.8 GB, and a guard that this session ran beside the routes stopped the pack's router
in its third iteration to keep the top's and the bank's runs alive. The pack therefore has no new layout: its
layout, views and sign-off run are still those of pack-8, against which the top was built.

Sign-off of the routed bank, and the ECO
----------------------------------------

``signoff run`` on bank-9 passed routing, DRC, LVS and the electrical checks, which bank-8 had failed, and
missed only setup: -10.0 ps at SS on 5 of 13,650 endpoints (``u_lookup.same_tag_write`` to
``u_execute.execute_old[17]``), with hold at +1.6 ps. IR drop was 0.95% on VDD and 0.89% on VSS (at most 1%),
power 39.9 mW, mutants 30 of 30 and 20 of 20 in control, coverage 100% of lines and branches. The first run
printed FAIL only because the pending rows of the checks that now pass were still listed; with them removed, a
second whole run gave ``SIGNOFF OPEN sau_bank``, open on slack alone. The flow's own final report had read setup at +98.0 ps and
hold at -22.6 ps on the same layout. The cause was the report's parasitics: extracted in a session with both
corners loaded, they annotated only one corner. Written out and read back for each corner, the same extraction
gave -10.0 ps and +1.6 ps, sign-off's figures to the tenth of a picosecond. A first try that only set the kit's
via resistances before extraction, as sign-off does, still read +98.0 ps; the stage keeps both, and the effect of
the via resistances alone was not measured.

The new ECO stage (``flow/lib/eco.tcl``) repairs setup with a margin of 15 ps on those parasitics. On bank-9 it
found 57 endpoints below the margin and met it (+15.8 ps) by resizing 28 cells (26 threshold swaps, 2 upsizes),
then legalized the changed cells alone and took the wires off their 82 nets. Its incremental global and
detailed routing then went wrong: the detailed router counted 399,640 markers at 30% of its first iteration,
against none before the ECO, and was stopped. The cause is not found; the stage reads the routed database
in a new session, where the global router holds none of the first run's state, and the extraction ahead of
repair may have changed the wires (the final stage writes its database before extracting for that reason).
No level enables the ECO's repair, so the stage passes every routed database through, and the bank keeps its
10 ps setup miss.

Top
---

Run top-9 took the top from its placement (built by make on the routed views of bank-8 and pack-8) through the
clock tree, global routing, the first detailed-routing iteration, fill, extraction and GDS, at six threads. The
clock tree and hold repair met hold in the flow (+5.4 ps at SS, +3.2 ps at FF) with the delay cells, where plain
buffers had needed 20,670 cells and still missed by 57.6 ps. Setup after the tree was -354.4 ps at SS, from
the same clock-gate enable paths as in run top-8.

Global routing left 12,813 overflows (9,213 on M3), against 7,243 in run top-8, and the detailed router's first
iteration took 2 hours 23 minutes and 26 GB and left 84,392 violations. The overflow sits over and beside
``u_bank0`` (x 40 to 160 um, y 280 to 380 um), in global-routing cells whose capacity is zero. Of the pack's
1,045 signal pins, 475 lie east of x = 50 um, where the spine ends and ``u_bank0`` begins; every one of those
nets must turn west into the spine through the 5.4 um channel between the pack and ``u_bank0``, whose
horizontal layers (M2, M4 and M6) hold about 330 tracks before the 15% reserve and the cells placed there.
The global router puts the rest over ``u_bank0``, whose abstract blocks M1 to M6. The next floorplan should keep
the pack's pins above the spine, widen that channel toward the 12 um that the specification allows, or both.

Scan shift on the final netlists
--------------------------------

``tests/scan/run.sh`` shifted a marker, 0011 and a random pattern through all 18 chains of the final netlists
of top-9, bank-8 and pack-8 (after detailed routing and fill): every chain had its expected length (2,301 to
2,304, with the partitions' segments of 1,040 to 2,162 inside) and passed (``SCAN PASS``). Chain 5 inverts, as
before.

Flat timing on sign-off's parasitics
------------------------------------

``scripts/flat_timing.sh --source signoff`` timed the whole top with every partition expanded, on the netlists
and extracted parasitics of the sign-off runs of top-9, bank-8 and pack-8, at three threads, about six minutes a
session. The top's layout is the first detailed-routing iteration's, with its opens, shorts and detours, so
these figures describe that layout and not a finished top.

========= ====== ============ ============= ============ =============
Mode      Corner Setup WNS    Setup failing Hold WNS     Hold failing
========= ====== ============ ============= ============ =============
func      SS     -1,595.6 ps  6,217         -652.5 ps    1,678
func      FF     -800.2 ps    220           -610.9 ps    3,954
shift     SS     +5,076.6 ps  0             -652.5 ps    1,678
shift     FF     +5,476.8 ps  0             -610.4 ps    3,954
========= ====== ============ ============= ============ =============

Worst slack through the bank ports (func, ps; setup at SS, hold at FF):

========= ============= ============= =========== ============= ============= =============
Instance  Crossbar in   Ready out     L2 in       L2 out (hold) Return (hold) Ready (hold)
========= ============= ============= =========== ============= ============= =============
u_bank0   -1,595.6      -592.0        -89.4       +43.3         +193.4        -62.9
u_bank1   -148.1        -511.1        -114.5      +10.6         +119.6        -142.9
u_bank2   -77.6         -446.9        -176.5      -40.9         +1.2          -227.5
u_bank3   -145.6        -452.5        -191.1      -46.2         +2.0          -202.4
========= ============= ============= =========== ============= ============= =============

The worst bank is again ``u_bank0``: the queue head register ``g_queue[0].u_queue.head_record[2]`` reaches its
crossbar inputs 1.6 ns late across the top's unfinished wires, as it did on global-route estimates (-1,611 ps).
Every bank's ready output misses setup by 450 to 590 ps through the issue stage's room check, and now also hold
at FF by 63 to 228 ps: the top's flip-flops that capture it are clocked later than the bank's own. The worst
hold paths at the top are between queue entries (-652.5 ps), where the sign-off run also finds clock pins with
too short a pulse, which points at clock nets that the first routing iteration left broken. As before, the
script ends with its own FAIL because the path search came out worse than the pin-slack bound for the ready
outputs (here -452.5 ps against -430.6 ps on ``u_bank3``); the cause of that gap is still not found.

Sign-off of the top
-------------------

``signoff run`` on top-9 (against bank-8 and pack-8) ran 19 checks and then stopped without a verdict: the
process that held the lvs, routing, drc and ir checks grew to 40 GB, and the kernel's out-of-memory killer
stopped it (the machine has 48 GB; the flat timing run took 3 GB beside it). Those four checks have no result.
Of the rest, lock, design, bench, structure, crossings, coverage (2 points uncovered), placement, grid,
parasitics, corners, mutants (30 of 30, 20 of 20 in control), power and macros passed; the cell count is open
on its pending row; and four failed:

- gatesim, 0 of 22: from random and all-ones starts, ``ret_valid`` was high "after the first edge with
  ``rst_n`` low", and L2 valid and ready outputs after the third, on the synthesized and the final netlist
  alike, at cycle 1 and time 0. The cause is in the top's bench: with random initial values ``clk`` can start at
  1, so the initial block's ``clk = 0`` makes a falling edge at time 0, and the bench judged the outputs there,
  before any rising edge had reset a register. The bench now ignores a falling edge at time 0. With that
  change, rebuilt from sign-off's own commands, the eleven tests passed on the synthesized netlist from the
  second random start, and the reset test from all three and from all ones; on the final netlist the reset,
  convert and random tests passed from all three random starts and the reset test from all ones. The RTL bench
  passes with unchanged figures. ``signoff run --only gatesim`` on the same
  netlists (no sign-off, output in its own folder) then passed all 22 runs; it printed FAIL only for the pending
  row that this check no longer needed, which is removed. A whole run has not judged the top since.
- electrical: 1,065 pins over the slew limit at SS (up to 1.83 ns) and 57 over the capacitance limit.
- slack: setup -1,318 ps at SS (5,562 of 30,007 endpoints, from the queue head register into ``u_bank0``'s
  crossbar inputs), hold -653 ps at SS and -611 ps at FF between queue entries, and 19 clock pins under the
  minimum pulse width.
- equiv: 14 of 3,068 macro inputs differ from the synthesized netlist, all of them the partitions' ``scan_in``
  pins, which the flow stitches at the top after synthesis; the ``[[inserted]]`` entry names only the top's
  own scan ports.

The electrical and slack figures describe a layout after the first detailed-routing iteration, whose opens and
shorts leave nets broken or detoured; the flow's hold repair had met hold on the same database before routing.
The project's own physical check on top-9 passed utilization (41.0% by the specification's definition), SLVT
share (0%), every channel and the keep-out's blockage, obstructions, instances, pins and supplies, and failed
one item: one signal net (``net16383``) runs through the keep-out below M8.
