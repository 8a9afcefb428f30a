Release 1.0 build (bank-20, pack-17, top-19)
=============================================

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
routed them again, which is the first suspect. It has not been checked against top-19's clock tree stage.

The top's ``signoff run --release`` was started beside that run and stopped after 20 minutes: each run's
main process held about 24 GB, and the two together used 46 GB of memory and 16 GB of swap. It has to run
alone, and has not.

Flat timing
-----------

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

What did not run
----------------

``runs/sau_final_top19.png`` shows top-19's final database, drawn by ``flow/lib/picture.tcl`` with
``FLOW_PICTURE_STAGE=final`` from the release build.

``make view-timing``, ``make handoff`` and the top's ``signoff --release`` have not run on the release build.
Release 1.0 is not made.

Stage times are in ``runs/stage_times.csv``: commit febc8f1 for every stage up to the top's detailed route,
47bf6b2 for the top's ECO rounds, final stage, GDS and sign-off. They add up to 7.5 h, the partitions' and the
top's sign-off included. The top's two ECO rounds took 4,575 s and 4,902 s. One ``make signoff`` on this machine
takes about 7 h of wall time, over the six hours aimed at.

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
