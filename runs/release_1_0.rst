Release 1.0 build (bank-20, pack-17, top-19, top-20)
====================================================

This is the build for release 1.0: one ``make -j2 signoff`` from a clean clone of commit febc8f1 with an empty
build folder, on this machine (15 cores, 47 GB). It is the first build of the whole design on budget version 2
of the bank's constraints and on the flow changes of commits 8f50ee1 and febc8f1, and the first time one
``make signoff`` ran every stage from synthesis to the project's own checks without a hand step. The run
started at 06:02 UTC. The commits after febc8f1 change only documents, records and report scripts that the run
does not read.

The runs are named bank-20, pack-17 and top-19 in ``runs/runs.csv``. The stage times are in
``runs/stage_times.csv``, whose commit column is febc8f1 for every row.

Partitions
----------

Both partitions built from synthesis side by side at seven threads each and reached their views 52 minutes
after the start. The bank repeats bank-19, which ran the same flow and budget version in a checkout of its own,
to the picosecond.

======================= ============================ ============================
Final stage, ``func``   bank-20 (version 2)          pack-17
======================= ============================ ============================
Setup at SS             +16.7 ps                     +15.4 ps
Hold at FF              +1.8 ps                      +4.5 ps
ECO                     11 cells swapped, 1 for hold 17 cells swapped
``signoff``             **SIGNOFF PASS sau_bank**,   **SIGNOFF PASS sau_pack**,
                        27 checks, 524 s at -j8      26 checks, 359 s at -j8
``signoff --release``   **SIGNOFF PASS sau_bank**,   **SIGNOFF PASS sau_pack**,
                        28 checks                    27 checks
======================= ============================ ============================

Sign-off reads the same slack as the flow's final stage in both partitions (bank setup +16.7 ps, hold +1.9 ps;
pack +15.4 ps and +4.5 ps), and IR drop of 0.87% (bank) and 0.27% (pack) against 1%. The ``--release`` runs
went to folders of their own (``build/signoff_release/LEVEL``), at three cores each while the top was placed
and routed, and the one more check that they pass is ``record``: each figure that the ordinary run wrote to
``runs/signoff.csv`` was measured again within its tolerance.

The top: stopped in the first ECO round
---------------------------------------

The top (run top-19) was placed against the final views of bank-20 and pack-17 and went through the tree stage
(1,157 s), global routing (427 s; setup -10.5 ps at SS, TNS -127.7 ps, hold +1.0 ps at FF, no overflow) and the
detailed route (4,953 s at 14 threads, to the router's own end with no violations). The stage times are longer
than the sixth pass's because the partitions' sign-off runs shared the cores.

``runs/sau_route_top19.png`` shows top-19's routed database, drawn by ``flow/lib/picture.tcl`` with
``FLOW_PICTURE_STAGE=route``: the pack in the north band, the four banks in the east column and the top's logic
in the spine.

The first ECO round read the routed extraction at setup -31.9 ps, hold +1.5 ps and 223 pins over the slew limit
(top-16: -44.0 ps). It resized 127 drivers for slew, buffered the rest, repaired setup and hold, and routed
1,938 nets again. The detailed route then stopped in its second iteration, 24 minutes in::

    [INFO DRT-0199]   Number of violations = 1623.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_address.second_data\[147\]$_DFF_P_/SI does not have access point
    make: *** [Makefile:130: build/flow/sau/eco_first.odb] Error 1

The flip-flop was not among the 1,260 cells that the round changed or added. Its scan-in net was routed and
kept its wires, so the first iteration did not need the pin, and the second ripped that net up near a
violation and found no way back to it.

Retries of the first ECO round
------------------------------

The build resumed at the top's first ECO round twice, in the same clone and build folder. ``make`` found every
earlier stage's inputs unchanged in content and reran none of them.

Commit ced88da read the failing pins from the session's log and routed again in the same session. Before it
ran, a probe showed that openroad does not flush its log while a session runs (a message written and read
back in one session was not in the file), so it could not have found the pin. Commit 64e7a43 copies the router's
messages to a file of their own and, on DRT-1231, takes the wires off the pin's net, writes ``eco_reroute.odb``
and ends with status 3, and the Makefile routes that database in a new session, at most three times. Resumed at
12:34 UTC, the round repeated itself exactly (the same 127 resized drivers and 1,938 nets) and stopped at 13:20
on the same pin. The status-3 path worked: the new session started at 13:22 with that net's wires off, and
stopped at 14:07 in its own second iteration, on another flip-flop that no round had touched::

    [INFO DRT-0199]   Number of violations = 1623.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin request_data\[12\]$_DFF_P_/SE does not have access point

The router had again ripped up a net that kept its wires and found no access point to route it back to, so
the retry would only have moved from pin to pin at about 45 minutes a try. The build was stopped in its second
try. Commit 47bf6b2 makes each round take the wires off every signal and clock net (60,066 in the first round)
and route the whole level again from its global routes, as the top's first detailed route did with no
violations. The build resumed on it at 14:08.

A probe after that (not part of the build) read the preferred access points of every pin on a signal or clock
net from top-19's routed database and from the retry's database after a fresh ``pin_access``: not one pin of
an instance that kept its place had a different preferred access point, the two failing pins included. So the
router's pin access was not what changed. The error is raised where a worker finds none of a pin's access points
inside its own route box while the net's kept wires reach the pin there; why the kept wires lead it there is
not known.

On 47bf6b2 the first round took the wires off 60,066 nets and routed the whole top again in 72 minutes at 14
threads (the router's elapsed time; the second round's took 78), through iterations of 28,551, 4,290, 3,275, 104,
4, 1, 1 and 0 violations, with no antenna violations; 4,575 s for the whole round with its extraction and repair.
Its repair had aimed at setup +10.1 ps and hold +5.0 ps on the routed extraction of the old wires. The second round
read the new wires at setup **-49.5 ps** (TNS -1,337.3 ps), hold -10.4 ps and no slew pins: the worst paths run
from ``store_lane[2]`` into queue 2's head data, which the first route had timed at about -30 ps. Routing every net
again moves the long crossbar nets' parasitics by tens of picoseconds, so a round that routes everything cannot
hold what its repair aimed at. The second round resized 3 drivers for slew, swapped 47 threshold voltages, changed
24 cells, aimed at setup +10.0 ps and hold +5.0 ps, and routed the whole level again.

The second round's full route ended with no violations. The final stage read setup +2.0 ps at SS and hold
+5.1 ps at FF (``final_summary.rpt``), and the GDS followed.

The top's sign-off
------------------

``signoff run signoff/sau.toml --record`` (3,584 s at -j8, started by ``make``) gives::

    FAIL  clocks       9 of 10 items passed, 2796 s
            fail port_skew/func/SS/clk: 0.072343 ns (at most 0.0588), ret_data[34]$_DFF_P_/CLK at 0.3707,
            mean 0.4431; 231 of 1614 port registers over
    SIGNOFF FAIL sau (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
    faults, record

Setup (+2.0 ps at SS), hold (+5.1 ps at FF), DRC, LVS, routing, slew, IR drop (1.53%) and the other checks
pass. The port registers' clock arrivals spread 72.3 ps at SS against the 58.8 ps allowed. Top-18 passed the
same check. Its ECO kept the clock nets' wires; top-19's two rounds took them off with every other net and
routed them again, which was the first suspect (see the next section: it was not the cause).

The top's ``signoff run --release`` was started beside that run and stopped after 20 minutes: each run's
main process held about 24 GB, and the two together used 46 GB of memory and 16 GB of swap. It has to run
alone, and has not.

Port skew: the cause, and the clock ECO (top-20)
------------------------------------------------

A session of its own read top-19's ``route.odb`` on the first round's extraction (``eco_before.spef``) and
``final.odb`` on ``final.spef``, and took the late clock arrival at SS of every flip-flop on a port path
(1,613 of them). Between the two databases the arrivals differ by -0.6 to +5.5 ps (mean +3.2 ps), so routing
the clock nets again did not cause the miss. The arrivals fall in two groups: the return registers (``ret_data``,
``ret_mask``, ``ret_tag``, about 300) at 390 to 425 ps, behind the clock gate ``u_collector.u_return_gate`` and
its 24 leaf buffers, and the request registers at 455 to 480 ps. Sign-off measures each register midway between
its early and late latency against the mean of all 13,456 registers (443.1 ps), as the constraints'
``mean_clock_arrival`` does, and the return registers lie up to 72.3 ps before it. Top-18 had the same two
groups, 50.5 ps from the mean. The tree builder balances a gated branch against the free tree only coarsely, so
the offset comes from the tree stage.

Commit ff3c344 adds the top's clock ECO (``flow/sau/clock_eco.tcl``; the flow document, "Timing ECO"). It runs
on the second round's database, now kept as ``eco_second.odb``, and swaps clock buffers from LVT to RVT where
every port register below them lies early, holding setup, hold and clock pin slew. Only the stage and the
Makefile changed, so ``make`` resumed the release build at the new stage: the second round's database was
renamed to ``eco_second.odb`` by hand, since the rule that made it as ``eco.odb`` now makes it under that name,
with the same inputs. The result is named top-20: top-19's second ECO round through the clock ECO, the final
stage and the GDS.

The stage ran three times:

- The first version measured late arrivals against the port registers' own mean, not sign-off's measure, and
  was stopped.
- The second measured as sign-off does (it read 72.3 ps before, ``ret_data[34]`` at 370.7 ps against 443.1 ps,
  the same figures as sign-off's) but read the constraints again only at the end. After 23 swaps it stopped
  with its own error, hold at -6.3 ps against a floor of 0: the reference register of the port budgets had
  moved with the mean, and the scan input ``scan_in[0]`` into ``ret_data[84]``'s scan pin lost hold. So the
  stage's slack floor was seen to fail on a bad result.
- The third, as committed, reads the constraints again after each swap. It kept 18 swaps in 1,357 s at 14
  threads and refused two (``clkbuf_2_2_0_clk_regs``: setup -9.8 ps; ``clkbuf_1_0__f_u_collector.return_clk``:
  hold -10.4 ps):

  ======================================================= ======== ===========================================
  Swapped from LVT to RVT                                  Count    What lies below
  ======================================================= ======== ===========================================
  ``clkbuf_1_0_0_clk``, ``delaybuf_29_clk``,              4        branches of the free tree whose port
  ``clkbuf_2_0__f_clk``, ``clkbuf_2_1_0_clk_regs``                  registers are all early
  ``clkbuf_2_0_0_clk_regs`` and 6 leaf buffers of          7        the collector's and the request stage's
  ``clk_regs`` and ``clk``                                          control registers
  ``clkbuf_0_u_collector.return_clk`` and 6 of its leaf    7        the return registers
  buffers
  ======================================================= ======== ===========================================

  With the constraints read again at the end it read 43.0 ps from the mean (``request_valid``, which no
  swappable buffer reaches alone), setup +2.1 ps and hold +1.6 ps with the ECO's link margins.

The final stage (133 s) read setup +2.1 ps at SS and hold +2.3 ps at FF (+1.6 ps at SS), and the GDS followed.

``signoff run signoff/sau.toml --record`` (3,452 s at -j8, started by ``make``) gives **SIGNOFF PASS sau**,
29 checks passed, not applicable: frozen, antenna, rebuilt, faults, record:

======================== ================================================================
Item                     top-20
======================== ================================================================
Port skew, ``func``      SS 43.0 ps (``request_valid``), TT 34.4 ps, FF 31.8 ps (at most 58.8)
Clock pin slew at TT     52.0 ps, at most 60
Setup                    +2.1 ps at SS, +209.4 ps at TT, +295.5 ps at FF
Hold                     +0.8 ps at SS, +2.6 ps at TT, +2.3 ps at FF
IR drop                  1.53%
======================== ================================================================

Flat timing
-----------

Flat timing of top-19 (below) ran before the clock ECO; top-20's is in "Flat timing of top-20".

``make`` then ran flat timing of top-19 with bank-20 and pack-17 expanded (``scripts/flat_timing.sh``, signoff's
netlists and parasitics, budget version 2). Each session's worst slack, and the worst of the banks' port
groups:

============ ============== ============ ==============================================================
Session      Setup WNS      Hold WNS     Banks' port groups
============ ============== ============ ==============================================================
func, SS     +2.0 ps        +14.1 ps     L2 inputs +45.0 (u_bank3) to +77.2 ps (u_bank0) for setup
func, FF     +285.8 ps      +2.0 ps      L2 inputs +4.3 (u_bank1) to +9.9 ps (u_bank3) for hold
shift, SS    +5,311.5 ps    +14.1 ps
shift, FF    +5,617.9 ps    +2.0 ps
============ ============== ============ ==============================================================

No port group of any bank or of the pack has a pin below zero in func at SS or FF, where top-18 on budget
version 1 missed setup by 1.3 to 7.5 ps on one L2 control input of each bank. The worst setup path at SS lies
inside the top (queue 2's head data, +2.0 ps). The script passed on its own checks (``make`` went on past it). The
physical report passed at every level (bank 52.8%, pack 57.6%, top 33.2% utilization), and the scan shift
printed SCAN PASS. ``make signoff`` then ended with Error 1 in ``signoff-summary``, on the top's SIGNOFF FAIL.

Flat timing of top-20
---------------------

``make flat-timing`` on top-20 with bank-20 and pack-17 expanded (signoff's netlists and parasitics, budget
version 2), then ``make physical`` and ``make scan-shift`` on the same databases:

============ ============== ============ ==============================================================
Session      Setup WNS      Hold WNS     Banks' port groups
============ ============== ============ ==============================================================
func, SS     +2.1 ps        +0.8 ps      L2 inputs +40.2 (u_bank3) to +72.4 ps (u_bank0) for setup
func, FF     +283.9 ps      +2.0 ps      L2 inputs +6.0 (u_bank1) to +11.6 ps (u_bank3) for hold
shift, SS    +5,306.7 ps    +0.8 ps
shift, FF    +5,616.0 ps    +2.0 ps
============ ============== ============ ==============================================================

Every port group of every bank and of the pack is non-negative in every session, no pin of any group is below
zero, and the script passed on its own checks (320, 398, 282 and 340 s, 2.7 GB at most). The worst hold at SS,
+0.8 ps, is ``scan_in[0]`` into ``ret_data[84]``'s scan pin, inside the top, whose clock the clock ECO delayed;
top-19's worst hold at SS had been +14.1 ps. The L2 inputs' setup at SS fell from +45.0 to +40.2 ps at
``u_bank3`` against top-19, since the swaps moved the top's mean clock arrival, which the port budgets follow,
by 5.2 ps.

The physical report passed at every level (bank 52.8%, pack 57.6%, top 33.2% utilization; SLVT 0%; channels
and keep-out as in the floorplan), and so did the IR shares (top 1.53% VDD and 1.43% VSS, top plus bank 2.38%
against 3%). The scan shift printed SCAN PASS: a marker, 0011 and random patterns of 2,443 bits through all 18
chains (17 of 2,379, one of 2,362), on the final netlists of every level.

The top's release run, views against flat timing, and the hand-off
-------------------------------------------------------------------

``signoff run signoff/sau.toml --release -j 8 --out build/signoff_release/sau`` ran alone on top-20 after the
ordinary run (about 61 minutes) and gives **SIGNOFF PASS sau: 30 passed**, not applicable: frozen, antenna,
rebuilt, faults. The one more check that it passes is ``record``: its 19 figures were measured again within
their tolerance. With the partitions' release runs, ``--release`` passes at every level.

``make view-timing`` on top-20 (commit ff3c344) compares the top's slack at the partitions' pins through their
views, as the top's sign-off reads them, with flat timing. For setup at SS the views read the banks' L2 inputs
25.2 to 32.6 ps better than flat timing, the crossbar inputs 64.4 to 73.7 ps better, the other inputs up to
101.1 ps better (``u_bank0``), and the pack's inputs 42.3 ps better; outputs agree within 1.6 to 7.9 ps. For hold
at FF the views read the L2 inputs 11.1 to 11.4 ps better, and the other inputs of ``u_pack``, ``u_bank0``,
``u_bank2`` and ``u_bank3`` 23.8, 12.8, 6.0 and 3.1 ps worse. The cause is in the views' input checks (next
section); flat timing is the reference, and it passes at every pin.

``make handoff HANDOFF_RUN_sau_bank=bank-20 HANDOFF_RUN_sau_pack=pack-17 HANDOFF_RUN_sau=top-20`` on a clean
checkout of ff3c344 wrote 32 views in 175 s (**HANDOFF PASS**), and ``scripts/handoff_compare.py`` found the
partitions' abstracts, layouts and timing views and the top's constraints to be the 13 files that the top's
sign-off read (**COMPARE PASS**). ``runs/handoff_manifest_release.tsv`` is a copy of the manifest that
``scripts/handoff.py`` wrote; the GDS, netlists and SPEF stay in the build folder.

Pictures and stage times
------------------------

``runs/sau_final.png`` shows top-20's final database and ``runs/sau_final_top19.png`` top-19's, both drawn by
``flow/lib/picture.tcl`` from the release build. The pictures of bank-20 and pack-17 have since been replaced by
those of bank-22 and pack-19 (``runs/throughput_repairs.rst``).

Stage times are in ``runs/stage_times.csv``: commit febc8f1 for every stage up to the top's detailed route,
47bf6b2 for the top's ECO rounds and top-19's final stage, GDS and sign-off, and ff3c344 for the clock ECO and
top-20's final stage, GDS and sign-off. Without top-19's final stage, GDS and sign-off, one pass through every
stage adds up to about 7.9 h of stage time, the partitions' and the top's sign-off included, over the six hours
aimed at; the top's two ECO rounds (4,575 s and 4,902 s) and its sign-off (3,452 s) are the largest. Flat timing
took 22 minutes more.

A rebuild of ff3c344 from a clean clone with an empty build folder (``make -j2 signoff``) was started at the end
of this work; it has not finished.

Partition views against flat timing
-----------------------------------

``make view-timing`` (commit 699af2f) compares the top's timing at the partitions' pins through their Liberty
views, as the top's sign-off reads them, with flat timing. It ran on top-18 with bank-16 and pack-16, since the
release build had no top then. The views read every bank's L2 inputs 34.6 to 43.9 ps better for setup at SS than
flat timing, the crossbar inputs 66.2 to 86.5 ps better, and the others inputs up to 104.3 ps better. Outputs
agree within 1.9 to 9.4 ps. For hold at FF the views read the L2 inputs 10.0 to 11.1 ps better, and the others
inputs of ``u_bank0`` and ``u_pack`` 23.5 and 24.7 ps worse.

The cause of the input differences is in the views themselves. ``write_timing_model`` gives each input a single
setup and hold value, measured at the input transition that the SDC gives while the view is written, and the
views are written without ``set_driving_cell`` so that the clock port's driver does not enter every arc. So the
inputs are timed with an ideal transition. At the top they see far more: ``u_bank3/xb_valid`` arrives with
122 ps, its port buffer takes 86.1 ps in flat timing, and the bank's path from the pin to
``u_input.ready`` is 610.5 ps, where the view's setup value (315.8 ps, with 260.1 ps of clock inside the bank
and 37.0 ps of library setup) implies 538.9 ps. The 71.6 ps between them is the difference that the group
shows (+71.5 ps). The views therefore must not be used alone to judge the partitions' inputs. Flat timing is
the reference, and writing the views with the input transitions that the top gives is left for the next build
of the views.
