Sixth pass: the top's clock taps and its ECO (bank-16, pack-16, top-16)
=========================================================================

The build machine was replaced again before this pass, and the build folder was empty. ``make`` rebuilt both
partitions from synthesis at seven threads each, side by side, on the flow and RTL of commit 0aa4a3e, and the
top at 14 threads. This machine is about 2.5 times as fast as the last one: the bank's detailed route took 38
minutes (2,308 s) against 1 h 49 min. ``runs/stage_times.csv`` gives every stage's time;
its commit column names the commit at which ``make stage-times`` wrote it (e6a4272), not the ones that ran
(0aa4a3e for the partitions, 3796f34 for the top's stages; e6a4272 changes no flow file).

Partitions
----------

Bank-16 and pack-16 repeated bank-15 and pack-15 exactly at the same thread count: the bank's ECO made the same
37 swaps (4 for hold) and ended at +16.2 / +0.3 ps, the pack's 5 swaps at +15.9 / +4.5 ps. ``signoff`` gave
**SIGNOFF PASS sau_bank** (27 checks, 1,004 s at -j 3) and **SIGNOFF PASS sau_pack** (26 checks, 738 s at -j 3).

The top's clock tree
--------------------

The tree builder balances a partition's ``clk`` pin by its view's insertion delay, which it takes as the mean of
the longest rising and falling clock tree paths (``TritonCTS::computeInsertionDelay``; bank view at SS: 345.9 and
379.3 ps), while the partition's registers lie between its shortest and longest paths (240.3 to 345.9 ps). With
the partitions on its tree, the builder put chains of delay buffers ahead of the top's own flip-flops, which sat
about 110 ps after the banks' registers. The trials below ran the tree alone (port buffers, the tree and
``clock.tcl``, no repair) on a top placed against the partitions' clock-tree views (``FLOW_VIEW_STAGE=cts``),
with wire parasitics estimated from placement, and ``scripts/clock_report.tcl`` at SS:

=================================== =========== ============ ================ ===================================
Trial                               Own mean    Gates        Bank reg. mid    Outcome
                                    (ps)        (ps)         - own (ps)
=================================== =========== ============ ================ ===================================
Builder balances (as top-15)        709.0       480 to 632   -108 to -123     119 delay buffers in the tree
``-delay_buffer_derate`` 0.8, 0.5   709.0       480 to 632   -108 to -123     identical: no effect here
``-no_insertion_delay``             426.2       249 to 297   +104 to +170     own flip-flops spread 236 to 504 ps
Partitions tapped, one pass         476.1       246 to 409   +17 to +36       pack +0.7 ps; kept
Partitions tapped, two passes       462.4       242 to 389   +31 to +50       pack +65.6 ps; not kept
=================================== =========== ============ ================ ===================================

The taps are in ``flow/sau/clock.tcl``: the builder makes the top's own tree with the partitions and the
register files off the clock, and each partition's ``clk`` pin then gets a BUFx12 beside it, fed from the tree
net that brings the partition's register midpoint nearest the mean of the top's own flip-flops (eight candidate
nets timed on estimated wires). The earliest nets of the tree reach the bank pins 20 to 60 ps after that target,
so the banks end up a little late, which suits the paths from the top into the banks. The second pass, which
chose again after the first pass's buffers had loaded the tree, came out worse and was dropped.

On top-16's own placement (final views), ``make clock-report`` on the tree database gives, at SS:

=============================== ====================
Sinks                           top-16
=============================== ====================
Own flip-flops                  421.6 to 519.1 ps (mean 478.0)
Clock gates                     245.8 to 406.4 ps
Register files                  500.9 ps
Bank ``clk`` pins               188.4 to 207.9 ps
Banks' register mid - own       +3.5 to +23.0 ps
Pack register mid - own         +3.6 ps
Worst flip-flop clock pin slew  47.4 ps; none over 60 ps
=============================== ====================

Top-16 to global routing
------------------------

========================= ============================== ==============================
Figure                    top-15                         top-16
========================= ============================== ==============================
After the tree and repair -51.0 ps at SS, +5.0 at FF     +0.1 ps at SS, -9.6 ps at FF
After global routing      -74.0 ps (TNS -839.2 ps)       -8.8 ps (TNS -26.8 ps)
Hold after global routing +0.7 ps at FF                  -13.2 ps at FF (TNS -20.3 ps)
Wire length, overflow     915,176 um, none               926,098 um, none
========================= ============================== ==============================

The worst setup path after global routing is internal to the top (``request_mask`` into the descriptor line
sum). The two hold misses are L2 inputs that pass through the top into ``u_bank0`` (``l2_0_rsp_id[1]``,
``l2_0_req_ready``), where the bank's registers now sit a little after the top's mean, which is the input
budgets' reference; the hold repair left them (RSZ-0064) although their setup had 64 to 74 ps to spare. The
report also lists 130 pins over the 320 ps slew limit, such as a 185 um net from one BUFx6f to a head-data flip-flop
of queue 2: the slew repair after global routing had found 48 and mended them, and the timing repair after it
took out or moved buffers.

The top's ECO
-------------

The top's ECO (``flow/sau/eco.tcl``) now repairs slew, setup and hold on the routed database's extraction, adds
delay cells at the hold misses that repair leaves, and routes the changed nets again. A trial on the global-route
database (placement parasitics, stopped before the detailed route) added 7 slew buffers, 11 hold buffers and four
delay cells, and marked 114 nets.

Top-16's detailed route, ECO and final stage
--------------------------------------------

``make sau`` routed top-16 at 14 threads to the router's own end in 1 h 14 min (4,419 s): 26,742, 3,976, 3,115,
96, 7, 5, 5 and 0 violations after iterations 0 to 7 (16, 23, 19 and 11 minutes for the first four, at up to
31.7 GB). It is the first top routed to the end without a cap. Top-15 had left 27,036 and 4,058 after its first
two iterations on the slower machine.

The ECO read the routed database's extraction: setup -44.0 ps at SS (TNS -267.7 ps), hold +2.6 ps at FF, and 179
slew and capacitance violations. It added 23 slew buffers and resized 31 cells, repaired setup with 48 resizes
(44 of them threshold swaps) and a clone to +10.2 ps as it read it, added 61 hold buffers and one delay cell
(``u_bank0/l2_rsp_id[1]``, +4.2 to +24.7 ps), and legalizing moved 1,168 cells. So 2,464 nets lost their wires,
and the detailed route took 63 minutes over 13 iterations (13,813 violations after the first, 0 after the last).
The stage took 70 minutes (4,215 s) in all.

The final stage's extraction then read setup -26.5 ps at SS (TNS -263.0 ps; ``request_mask[5]`` into the
descriptor line sum, and ``u_bank0`` into a collector clock-gate enable at -19.9 ps), hold +4.5 ps at FF, and 25
pins over the 320 ps slew limit, the worst the D pins of ``request_data[906]`` and its neighbours (442.6 ps). The
ECO's repair had timed the nets it changed without parasitics, since it read the extraction and has no estimate
for a new net, so it judged them too well. Its cost, 2,464 nets routed again for 86 cells, comes from
legalization, which moved cells around each new one. Both point the next ECO round at fewer, placed changes
timed with estimated wires.

Sign-off of top-16
------------------

``make signoff`` (``SIGNOFF_CORES=14``) ran ``signoff run signoff/sau.toml`` in 49 minutes (2,951 s). Its verdict
was **SIGNOFF FAIL sau**: 20 checks passed; slack and electrical were open on their pending rows; and size,
macros, routing, IR, DRC, LVS and clocks failed only because their pending rows no longer named a miss
("nothing fails under the pending row: remove the row"). Those seven rows are removed, so the top's next run
stands on the two open rows alone.

=============== ==================================================================================================
Check           Top-16 at sign-off
=============== ==================================================================================================
size            passes (46,824 cells at synthesis against the 94,000 ceiling)
macros          passes: the top was built against the partitions' final views from the start
routing         passes; the router left no violation
LVS             passes (metal and vias traced to the cells' and partitions' pins; no deck for devices)
DRC             passes on 184 of the die's 920 windows
IR drop         VDD 1.53%, VSS 1.43% (limit 2%), over 180 and 178 pin shapes on M9
clocks          passes, with no register clock pin over the 60 ps slew limit at TT
slack           setup -26.5 ps at SS in ``func`` (28 of 30,015 endpoints, TNS 263 ps), inside the top; hold passes
                in both modes at every corner; open
electrical      25 pins over the 320 ps slew limit at SS (worst 442.6 ps at ``request_data[906]``), one at TT and
                FF; open
=============== ==================================================================================================

Flat timing of top-16
---------------------

``make signoff`` then ran ``scripts/flat_timing.sh --source signoff``: the top with every partition expanded, on
each level's final netlist and sign-off's extracted parasitics. Worst slack through the banks' pins, in ps
(the pack's pins pass with 114 ps or more):

======== ================= ================= ================= ===========================================
Bank     L2 inputs         return outputs    crossbar inputs   other groups
         setup / hold      setup / hold      setup / hold
======== ================= ================= ================= ===========================================
u_bank0  -5.5 / -9.2       -26.3 / +156.4    +165.5 / +42.9    setup above +120
u_bank1  +25.5 / +2.1      +93.1 / +94.7     +261.2 / +45.2    setup above +127
u_bank2  +22.0 / +4.0      +130.5 / +52.1    +233.0 / +63.4    setup above +140
u_bank3  -6.9 / -9.4       +118.7 / +81.9    +125.5 / +76.4    setup above +132
======== ================= ================= ================= ===========================================

Setup is at SS and hold at FF, in ``func``. One pin misses setup in each of three groups: the L2 inputs of
``u_bank0`` and ``u_bank3`` by 5.5 and 6.9 ps, and one return output of ``u_bank0`` by 26.3 ps, the path from the
bank into a collector clock-gate enable that the top's sign-off also reads (-19.9 ps on the flow's extraction).
Hold misses on four L2 inputs (``rsp_id`` and ``req_ready``) of ``u_bank0`` and ``u_bank3``, by 2.3 to 9.4 ps,
which the top's own sign-off, reading the banks' views, passes: the difference between the view and the flat
netlist is the few ps that the flow's hold margin of 5 ps was meant to cover. Against top-13 (ready output
-263.4 ps, L2 inputs -148.8 ps at SS, return outputs -24.6 ps of hold) the misses are one to two orders smaller.
Whole-session WNS:

======= ======= ============ ============
Mode    Corner  Setup (ps)   Hold (ps)
======= ======= ============ ============
func    SS      -26.5        +13.7
func    FF      +260.0       -9.4
shift   SS      +5,323.9     +13.7
shift   FF      +5,585.6     -9.4
======= ======= ============ ============

The setup WNS of -26.5 ps is the top's own descriptor-sum path. Each session took 221 to 312 s. The script's own
check, which compares path search through each pin group with the slack at the pins' loads, passed in all four
sessions; it had failed on every earlier run at the banks' ready outputs (top-13), whose paths then ran into the
issue stage's clock-gate enables. No cause was isolated beyond that change of design, so the check's premise
is not shown to hold in general.

Scan shift and physical targets
-------------------------------

``make signoff`` went on to ``tests/scan/run.sh`` on the final netlists of top-16, bank-16 and pack-16:
**SCAN PASS**, 18 chains of 2,379 flip-flops each (chains 4 to 17 run 106 to 108 of the top's flip-flops ahead of
a partition's 2,271 to 2,273), flushed with 0011 and a random pattern. ``make physical`` passed at every level:
the top's own logic fills 32.9% of its free area (10,106 of 30,713 um2, range 20 to 60%), every channel between
partitions is at most 5.40 um, SLVT is 0% everywhere, and the IR shares pass. The summary then failed, because
the top's verdict was **SIGNOFF FAIL**.
