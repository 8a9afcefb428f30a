Seventh pass: the top's second ECO and budget version 2 (top-17, bank-17, bank-18)
===================================================================================

This pass ran on the same machine as the sixth, and the build folder of that pass was still there, so no level
was rebuilt from synthesis. It did three things: it read the paths behind the flat misses of run top-16, it gave
the top an ECO that keeps its nets, and it derived version 2 of the bank's budgets and built the bank on it.

- **Top-17** is top-16's routed database (``route.odb``) put through the new ECO of commit 02c2d47, then the
  final stage and the GDS, all by ``make`` at 14 threads, against the final views of bank-16 and pack-16 (budget
  version 1). Its sign-off, flat timing and scan shift are below.
- **Bank-17 and bank-18** are the bank built on budget version 2 in a checkout of its own, with a build folder
  of its own, so that the main build kept the bank that top-17 was placed against. Bank-17 used the flow of
  commit 02c2d47 and was stopped in detailed routing once its global route showed a hold miss that the flow could
  not repair (below). Bank-18 added the flow changes that this pass commits, and ran from synthesis to its views
  and GDS at seven threads.

The paths behind top-16's flat misses
-------------------------------------

A probe session repeated flat timing of top-16 (``scripts/flat_timing.tcl`` on sign-off's netlists and
parasitics, ``func``) and reported the worst path through each missing bank pin, with the clock paths expanded.

**Setup at SS, ``u_bank3/l2_rsp_id[2]``, -6.9 ps.** The port budget of 640 ps counts from the top's reference
register ``u_collector.g_entry[6].g_lane[4].stored[23]``, whose clock arrives late at 468.0 ps. The strip took
88.2 ps: the port, then ``hold20568``, an HB4xp67 delay cell of 86.2 ps that the top's hold repair had put there.
Inside the bank the path runs 353.8 ps from the pin through the port buffer and six gates to
``response_live``, which is clocked early at 426.6 ps: the bank's ``clk`` pin at 154.0 ps and 272.6 ps inside,
through the link's head gate. The two clock paths part at the clock port, so the pair carries 41.4 ps of clock
against the path, which the bank's own run, counting from its own mean register, does not see.

**Setup at SS, ``u_bank0/l2_rsp_id[1]``, -5.5 ps.** The same register and endpoint: 33.9 ps of clock, and a strip
of 74.8 ps with an HB2xp67 of 47.0 ps that the first ECO of top-16 had added for hold at this pin.

**Hold at FF, ``u_bank3/l2_rsp_id[1]``, -9.4 ps.** The reference register's clock arrives early at 243.7 ps, and
the capturing ``response_id[1]``, behind the same head gate, late at 303.8 ps, 60.1 ps later. The strip is the
port and one BUFx2 (13.4 ps) and the bank's path 50.1 ps. The bank alone read +10.9 ps here on version 1, and
+16.9 ps at ``l2_req_ready``, which flat timing read at -9.2 ps.

**The return output, ``u_bank0/rt_entry[2]``, -26.3 ps at SS.** The bank's register sends the bit 173.0 ps after
its clock (508.3 ps); the top's path to ``u_collector.g_entry[0].g_lane[3].u_word_gate.u_icg`` takes 704.2 ps,
and the gate, clocked 218.3 ps before the bank's register, wants 71.9 ps of setup. The miss lies in the top's
share.

These readings gave version 2 of the bank's budgets (the floorplan document, "Port budgets, version 2"): the
link's control inputs (``l2_req_ready``, ``l2_rsp_valid``, ``l2_rsp_id``) get 720 ps instead of 680 for setup
and -30 ps instead of 0 for hold, in both modes for hold; every other group keeps version 1.

The reference register and the parasitics
-----------------------------------------

The SDC counts every port budget from the register nearest the mean clock arrival, which it measures when it is
read. The flow read it before the wire parasitics in every stage after the tree. A probe on top-16's routed
database read it both ways:

=================================== ======================================= =======================================
Top-16 ``route.odb``, SS / FF       SDC read before the extraction          SDC read again after it
=================================== ======================================= =======================================
Reference register                  ``g_queue[2]...head_address[14]``       ``g_queue[3]...entry_record[969]``
``u_bank3/l2_rsp_id[1]``            setup +51.3 ps, hold +9.5 ps            setup +72.3 ps, hold -0.3 ps
``u_bank0/l2_req_ready``            setup +46.8 ps, hold +10.4 ps           setup +67.8 ps, hold +0.6 ps
Worst setup / hold                  -44.0 / +2.6 ps                         -44.0 / -5.7 ps
=================================== ======================================= =======================================

Sign-off reads the SDC after the parasitics, and its hold of +0.6 ps at ``u_bank3/l2_rsp_id[1]`` on top-16 (after
the first ECO's cells) matches the second column. So the flow timed the ports' hold up to 10 ps too kindly and
their setup up to 21 ps too harshly. The flow now reads the SDC again after each estimate or read of parasitics
(``reread_flow_constraints``); top-17's ECO did not yet, except for the link inputs, whose extra arrival it set
itself after the extraction.

The top's ECO, first round (top-17)
-----------------------------------

Top-16's first ECO had buffered slew and setup, timed the new and split nets without parasitics (EST-0027, wire
load models), let legalization move any cell, and routed 2,464 nets again; sign-off then read -26.5 ps on paths
it had not touched (``request_mask[5]`` into the descriptor line sum). The ECO of commit 02c2d47 keeps to moves
that keep a net's extracted parasitics where it can. A first try asked the link inputs for 40 ps more setup; the
delay cells that hold needed at ``u_bank0/l2_req_ready`` and ``u_bank3/l2_rsp_id[1]`` were then refused for
setup, and it was stopped before its route and run again with 20 ps. That run (make, 14 threads, 4,465 s):

============================================ ========================================================
Step (top-16 ``route.odb``, extracted)       Result
============================================ ========================================================
Start                                        setup -44.0 ps at SS; hold -13.7 ps at FF with the link
                                             inputs' 8 ps extra (+2.6 ps without it, SDC read before
                                             the extraction)
Slew over 288 ps                             449 pins; 127 drivers given a larger cell; 87 pins left
Buffering of the rest (``repair_design``)    184 buffers on 159 nets
Setup, swaps and larger cells                43 endpoints; 56 cells (46 swaps, 10 larger)
Hold                                         63 buffers; 7 delay cells at load pins (L2 inputs)
Session's own timing                         setup +10.2 ps (margin 10), hold -2.6 ps with the extra
Legalization                                 399 cells new, resized or moved (at most 9.4 um), 39 swaps
                                             in place
Route                                        678 nets stripped; detailed route 0th to 4th iteration
                                             (7,747, 1,141, 983, 6, 0 markers), about 70 minutes
============================================ ========================================================

The detailed route took as long as the first ECO's with 2,464 nets: the router works over the whole die in
each iteration, whatever the number of changed nets. The flow's final report of top-17 read setup at -18.5 ps
on one endpoint and one pin at 347.4 ps of slew, both on one net: ``wire23415``, a BUFx2 that the buffering of
the slew repair had put on 35 fF, timed without parasitics in the session (``g_queue[2].u_queue.head_data[94]``,
from ``store_size[1]``).

Sign-off of top-17
~~~~~~~~~~~~~~~~~~

``make build/signoff/sau/report.json SIGNOFF_CORES=10`` (4,003 s, beside other runs) on top-17 with the final
views and layouts of bank-16 and pack-16 gave **SIGNOFF OPEN sau**: 27 checks passed, and only ``slack`` and
``electrical`` failed, both on their pending rows. Setup missed by 18.5 ps at SS on 1 of 30,015 endpoints
(``store_size[1]`` to ``g_queue[2].u_queue.head_data[94]``, through ``wire23415``), against 28 endpoints and
-26.5 ps on top-16; one pin was over the slew limit (that endpoint's D pin, 347.4 ps), against 25 pins and
442.6 ps. Hold passed in both modes at every corner (+4.7 ps at the least). LVS, routing, DRC (184 of 920
windows), IR drop, clocks and macros passed as on top-16.

The bank on budget version 2 (bank-17, bank-18)
-----------------------------------------------

Both runs used a checkout of their own with a build folder of their own, and built the bank from synthesis at
seven threads, so that the main build kept bank-16, against which top-17 was placed.

**Bank-17** (version 2, flow of commit 02c2d47) reached global routing with setup -0.3 ps at SS and hold
-43.0 ps at FF on ``u_link.tail_id[3]``, fed from ``l2_rsp_id[3]``'s port buffer directly. The tree stage's hold
repair had left it (RSZ-0064): its final row read one buffer against 1,408 in bank-16, because the resizer weighs
a hold buffer against the driver's setup slack, and the same port buffer drives the long path into
``response_live``. It was stopped in detailed routing.

**Bank-18** added the flow changes of this pass: delay cells at the load pins of hold misses that the repair
leaves, kept only where setup at the pin and over the design stays at its floor (``repair_hold`` in
``flow/lib/corners.tcl``), and the SDC read again after each estimate or read of parasitics. The tree stage put
two HB2xp67 cells ahead of ``u_link.tail_id[3]`` (hold -40.6 to +9.7 ps, setup there 270.9 to 161.9 ps) and
refused one at ``tail_live`` and ``response_live`` for setup; global routing put an HB1xp67 at ``tail_live``
(hold -2.0 to +13.4 ps, setup there 38.8 to 4.2 ps). Detailed routing took 2,194 s, and the ECO made 17 swaps
and ended at setup +15.7 ps. Its ``signoff`` (874 s at -j 3, in its own checkout) passed 26 checks and failed
one: **clocks**, one flip-flop clock pin at 74.5 ps of slew at TT against 60 ps
(``u_table.g_store[0].data[16]``, in both modes). Setup passed with +15.7 ps at SS and hold with +0.5 ps at FF.
The builder had hung that flip-flop alone on a level-two trunk net that drives eleven leaf buffers over 49 by
60 um. The bank's tree stage now splits such nets as the top's does (``split_long_leaves``, run from
``flow/sau_bank/clock.tcl``, which now takes a lone flip-flop too).

**Bank-19** is bank-18 with that split, from the tree stage on (its first try was stopped in detailed routing
when memory ran short beside the top's ECO route: the top's router held about 30 GB and the bank's 11 GB on a
47 GB machine, and the swap slowed both). The split cut 4 clock nets behind 6 buffers, the ECO made 11 swaps
and ended at setup +16.7 ps and hold +1.8 ps, and ``signoff`` (779 s at -j 4, in its own checkout) gave
**SIGNOFF PASS sau_bank**, 27 checks, with setup +16.7 ps at SS and hold +1.9 ps at FF in both modes and every
flip-flop clock pin within 60 ps at TT.

**Flat preview.** Flat timing of top-17 with bank-18's netlist and parasitics in place of bank-16's (``func``;
the top was placed and repaired against bank-16's views, so this is a preview, not a result) read setup
-18.5 ps at SS (the top's own endpoint above, then ``l2_3_rsp_id[0]`` into ``u_bank3/u_link.tail_live`` at
-10.7 ps) and hold +0.5 ps at FF. The L2 path shows why it is only a preview: it runs through two HB4xp67 delay
cells of about 104 ps each, one that the top's hold repair put on the strip against bank-16's view and one that
bank-18's hold repair put behind its own pin against version 2. A top built on bank-18's views would not need
the first.

The top's ECO, second round (top-18)
------------------------------------

The first round cannot time the nets that its own buffers make, and its detailed route moves wires that it did
not touch, so the ECO now has a second round (``flow/sau/eco_second.tcl``, commit 22895c7). It extracts the first
round's routed database (kept as ``eco_first.odb``), reads the SDC again over the extraction, and judges it at
sign-off's bars with the ECO's link-input extras. Where nothing fails it passes the database through; otherwise it
repairs with the first round's moves and routes the changed nets again. Top-17's ``eco.odb`` was kept as
``eco_first.odb``, since the first round's inputs had not changed. On it (make, 14 threads, 4,744 s, with other
runs beside it and, for a while, memory swapped out):

============================================ ========================================================
Step (top-17, extracted)                     Result
============================================ ========================================================
Start                                        setup -18.5 ps, hold +0.6 ps with the link extras; 15
                                             pins over 320 ps of slew
Slew over 288 ps                             28 pins; 15 drivers given a larger cell; none left
Setup, swaps and larger cells                10 endpoints under the margin; 10 cells (9 swaps)
Hold                                         3 buffers; no delay cell at the link pins, each refused
                                             for setup
Session's own timing                         setup +10.0 ps, hold -0.4 ps with the link extras (+7.6
                                             ps without them); the worst other hold +3.2 ps
Legalization                                 21 cells new, resized or moved (11.3 um in all), 7 swaps
                                             in place
Route                                        43 nets stripped; 0th to 4th iteration (1,190, 486, 473,
                                             2, 0 markers)
============================================ ========================================================

The final stage's report of top-18 read setup +8.1 ps at SS and hold +4.9 ps at FF, with no slew or
capacitance miss.

Flat timing of top-17 and top-18
--------------------------------

``scripts/flat_timing.sh --source signoff`` (each level's final netlist and sign-off's extracted parasitics; the
banks and the pack of bank-16 and pack-16, on budget version 1), all four sessions, each ending with the
script's own check passed. Worst slack of any bank's pins, per group, in ps (the pack's groups pass with 42 ps
or more):

========================= =================== =================== ===================
Group                     top-16              top-17              top-18
========================= =================== =================== ===================
L2 inputs, setup SS       -6.9                -15.0               -7.5
L2 inputs, hold FF        -9.4                -1.4                -1.3
Return outputs, setup SS  -26.3               +8.4                +7.4
Crossbar inputs, setup SS +125.5              +111.0              +110.0
Every other group         positive            positive            positive
Session WNS, func SS      -26.5 / +13.7       -18.5 / +13.7       -7.5 / +13.7
(setup / hold)
Session WNS, func FF      +260.0 / -9.4       +251.8 / -1.4       +253.0 / -1.3
Session WNS, shift SS     +5,323.9 / +13.7    +5,322.8 / +13.7    +5,323.7 / +13.7
Session WNS, shift FF     +5,585.6 / -9.4     +5,613.1 / -1.4     +5,613.2 / -1.3
========================= =================== =================== ===================

Pins below zero on top-18: one L2 control input of each bank at SS (``u_bank0`` -3.5, ``u_bank1`` -5.6,
``u_bank2`` -1.3, ``u_bank3`` -7.5 ps) and one of ``u_bank3``'s at FF (-1.3 ps). The ECO's link extras took the
hold misses from -9.4 to -1.3 ps, and the delay cells that they needed moved the setup misses from two banks to
all four. This is the window that budget version 2 gives back to the top; it needs a top built on a version-2
bank.

Scan shift of top-18
--------------------

``make scan-shift`` on the final netlists of top-18, bank-16 and pack-16: **SCAN PASS**, 18 chains of 2,379
flip-flops each, a marker, a 0011 pattern and a random pattern of 2,443 bits through every chain.

Sign-off of top-18
~~~~~~~~~~~~~~~~~~

The two pending rows of the top (``sau:slack`` and ``sau:electrical``) were removed before the run, since the
final stage's report read no miss. ``make build/signoff/sau/report.json SIGNOFF_CORES=8`` (3,677 s) on top-18
with the final views and layouts of bank-16 and pack-16 gave **SIGNOFF PASS sau**, 29 checks: setup +9.1 ps at
SS and hold +4.6 ps at FF in both modes, slew and capacitance clean, routing and LVS clean, DRC on 184 of 920
windows, IR drop 1.53% on VDD and 1.43% on VSS. ``make physical`` passes on top-18, bank-16 and pack-16 (top
utilization 33.0% of its free area; the channels as before).

This is the first top that passes ``signoff``. With bank-16 and pack-16 every level now passes its own sign-off,
but the design is not signed off as a whole: flat timing (above) still misses on the banks' L2 control inputs,
and budget version 2, which is meant to close it, has been built only into the bank (bank-19).

The shared ECO procedure
------------------------

The commit after these runs moves both ECO rounds onto one procedure (``eco_round`` in
``flow/sau/eco_procs.tcl``) with the shared hold repair. A session of its second round on top-18's ECO database,
in a scratch folder, read setup +9.1 ps, hold +0.6 ps with the link extras and no pin over 320 ps, and passed the
database through. Its repair branch has not run in that form; the repair steps are those of the second round
that made top-18.

Stage times
-----------

``runs/stage_times.csv`` keeps the sixth pass's rows and adds this pass's stages of the main build (the first
ECO round, the second, the final stages and the two sign-off runs of the top), each with the commit that ran it.
Bank-17 to bank-19 ran in their own checkout and are not in it; bank-18's stages took 2,194 s for the detailed
route and 55 s each for the ECO and the final stage, at seven threads, with the top's runs beside them.

What comes next
---------------

- A full ``make signoff`` from an empty build folder on the committed flow: both partitions on it (the bank on
  version 2), the top placed against their views, and flat timing on the result. Each ECO round's detailed route
  took about 70 minutes at 14 threads whatever the number of changed nets (678 and 43 here), so the second
  round adds that to the sixth pass's 5.7 h of stages; the six-hour aim for one ``make signoff`` is at risk.
- Run ECO work and a partition's route apart, or with fewer threads: beside each other they took 41 GB of the
  47 GB.
