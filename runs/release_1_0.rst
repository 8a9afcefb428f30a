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
violation and found no way back to it. Commit ced88da makes the round read such pins from its log, take the
wires off their nets and route again, at most three times. On top-19's routed database and log the parsing
found the one pin and took the wires off its net (``_10614_``), and a pin without an instance stopped the
round, but the retry itself has not run.

What did not run
----------------

Because ``make`` stopped at the top's first ECO round, this build has no top GDS, no top sign-off, no flat
timing on budget version 2, no ``make physical``, no scan shift on these netlists, no hand-off and no
``signoff --release`` of the top. Release 1.0 is therefore not made. The build folder keeps every finished
stage, so ``make signoff`` on commit ced88da resumes at the top's first ECO round: the content stamps of every
earlier stage are unchanged.

Stage time to the end of the top's detailed route was 3.85 h in all (``runs/stage_times.csv``, rows with commit
febc8f1), and 3 h 3 min of wall time. With the two ECO rounds at about 75 minutes each, the final stage, the
top's sign-off (about 55 minutes) and flat timing (22 minutes), one ``make signoff`` would take about 7 h of wall
time on this machine, over the six hours that the specification aims at. The ECO rounds' detailed routes are
what holds it back.

Partition views against flat timing
-----------------------------------

``make view-timing`` (commit 699af2f) compares the top's timing at the partitions' pins through their Liberty
views, as the top's sign-off reads them, with flat timing. It ran on top-18 with bank-16 and pack-16, since the
release build has no top. The views read every bank's L2 inputs 34.6 to 43.9 ps better for setup at SS than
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
