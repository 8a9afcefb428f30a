# Gouveia-SAU

Gouveia-SAU is the typed image store and atomic unit of one GPU shader cluster. It takes eight-lane requests on its
west edge, converts store texels to the surface's format in a pack partition, merges them into 32-byte line
writes to four cached bank partitions, executes R32 integer and float atomics in the banks, and returns the prior
values in request order. Each bank fills and evicts over its own 256-bit L2 link on the east edge. The design is
SystemVerilog, built in ASAP7 for 850 MHz with an own Tcl flow on OpenROAD and Yosys.

![Top level after routing, run top-18](runs/sau_final.png)

The picture is the routed top of run top-18, the current design: `u_pack` in the north band beside the keep-out,
the four banks in the east column with plain 2.74 um channels between them, and the top's own logic in the
81 um spine. The routed bank and pack (runs bank-16 and pack-16) are in `runs/sau_bank_final.png` and
`runs/sau_pack_final.png`.

## Status

**The design is not signed off as a whole, and release 1.0 is not made.** Each level has passed `signoff` on
its own in an earlier build, but the release build's top fails its port skew check, and the top's
`signoff --release` has not run. Flat timing on the bank's second budget version reads non-negative slack at
every bank port. `signoff` gives **SIGNOFF PASS sau_bank** (27 checks) on run bank-16, **SIGNOFF PASS
sau_pack** (26 checks) on run pack-16 and **SIGNOFF PASS sau** (29 checks) on run top-18; the table below holds
their figures. The release build's routed top, run top-19, is in `runs/sau_final_top19.png`.

The release build is one `make -j2 signoff` started from a clean clone of commit febc8f1 with an empty build
folder, on budget version 2 (`runs/release_1_0.rst`). It ran both partitions to **SIGNOFF PASS sau_bank** (run
bank-20, setup +16.7 ps, hold +1.9 ps) and **SIGNOFF PASS sau_pack** (run pack-17, +15.4 ps and +4.5 ps), and
both also pass `signoff run --release`. Its top (run top-19) stopped twice in the first ECO round's detailed
route on DRT-1231, a pin without an access point, and the build resumed on commit 47bf6b2, whose ECO rounds
route the whole top again; `make` reran no stage before the ECO, whose inputs were unchanged in content. On it
the top's final stage reads setup +2.0 ps at SS and hold +5.1 ps at FF, and `signoff` gives **SIGNOFF FAIL
sau** (28 checks passed): setup +2.0 ps, hold +5.1 ps, DRC, LVS and IR drop (1.53%) pass, but the port skew at
SS in `func` is 72.3 ps against 58.8 ps (231 of 1,614 port registers over; `ret_data[34]` at 370.7 ps against
a mean of 443.1 ps). Top-18 passed that check; its ECO kept the clock nets' wires, and top-19's rounds routed
them again, which is the first suspect but has not been checked. The build ran on
three commits, so it is not a release build of one commit, and the table keeps the figures of top-18.

The figures below come from these builds, which were made by `make` on this machine from a build folder kept
from the sixth pass:

- bank-16 and pack-16 were built from synthesis on the flow and RTL of commit 0aa4a3e, on budget version 1 of
  the bank's constraints (`runs/sixth_pass.rst`);
- top-16 was built on commit 3796f34 to detailed routing; top-17 is its routed database through the first round
  of the top's new ECO (commit 02c2d47), and top-18 is top-17 through the ECO's second round, the final stage and
  the GDS (commit 22895c7) (`runs/seventh_pass.rst`).

Top-18's sign-off meets setup (+9.1 ps at SS), hold (+4.6 ps at FF) and the slew limit in both modes,
where top-16 missed setup by 26.5 ps on 28 endpoints and slew on 25 pins. The top's ECO now keeps to moves that
keep a net's extracted parasitics where it can (larger drivers, threshold-voltage swaps, delay cells at load
pins) and runs in two rounds, the second on the first round's routed extraction.

Flat timing of top-18 with bank-16 and pack-16 expanded misses setup at SS by 1.3 to 7.5 ps on one L2 control
input of each bank and hold at FF by 1.3 ps on one of `u_bank3`'s; every other port group of the banks and the
pack passes. Its cause is the bank's timing window on the link's control inputs (`l2_req_ready`, `l2_rsp_valid`,
`l2_rsp_id`), which the view at the top reads about 10 ps wider for hold and 30 to 45 ps wider for setup than
flat timing does. Version 2 of the bank's budgets gives those inputs 40 ps less for setup and 30 ps more for hold
(the floorplan document, "Port budgets, version 2"); the flow now reads `constraints/sau_bank_func.sdc` and
`constraints/sau_bank_shift.sdc` as version 2 and keeps version 1 beside them. A bank built on version 2 in a
checkout of its own with the committed flow (run bank-19) gave **SIGNOFF PASS sau_bank** (27 checks; setup
+16.7 ps, hold +1.9 ps); run bank-18 before it, without the bank's clock-net split, had failed one flip-flop
clock pin at 74.5 ps of slew at TT. A top has not been built on a version-2 bank.

The committed flow therefore differs from the one that made top-18 and its partitions: budget version 2, delay
cells at load pins for hold misses that the resizer leaves, the constraints read again after parasitics in every
stage after the clock tree, the bank's clock-net split, and the top's ECO rounds sharing one procedure. Bank-19
ran all of it but the last; the shared procedure ran on top-18's ECO database as far as its judgement, which
passed the database through. A full `make signoff` from an empty build folder rebuilds every level on it; it has
not run yet.

The RTL, frozen at commit 21f78d1, changed once since, for the registered bank grant of the fourth pass
(`runs/fourth_pass.rst`). Earlier passes are in `runs/sixth_pass.rst`, `runs/fifth_pass.rst`,
`runs/third_pass.rst`, `runs/second_pass.rst` and `runs/first_full_pass.rst`, with `runs/outlines.rst`,
`runs/clock_structure.rst`, `runs/power_grid.rst` and `runs/flat_timing.rst` for the studies behind them. Each
figure names its run in `runs/runs.csv`, and stage times are in `runs/stage_times.csv`. Timing figures are at SS
for setup and FF for hold, with 5% derates and the register files' typical-only view derated by 10%, so every
figure that involves a register file is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C | constraints at 1,176 ps in `func`, 10 ns in `shift` | `constraints/` |
| Bank: cells (synthesis) | 19,000 estimate, 57,000 cap | 22,494 cells, 6,817 flip-flops, 5 macros | bank-16 |
| Pack: cells (synthesis), `LANES` | 22,000 estimate at 4 lanes, 66,000 cap | 27,758 cells at `LANES` = 4 | pack-16 |
| Top's own logic: cells | 94,000 cap (twice the corrected estimate) | 46,818 cells with buffers at synthesis; `signoff`'s size check passes | top-18 |
| Bank: utilization | 53% | 52.9% routed (4,558 of 8,614 um2; 47.1% placed) | bank-16 (`scripts/report_physical.tcl`) |
| Pack: utilization | 58% | 57.6% routed (3,423 of 5,938 um2; 53.6% placed) | pack-16 |
| Die and outlines | about twice as tall as wide; die area goal at most 105,000 um2 | die 220.536 x 393.39 um (86,757 um2, 1.78), bank 134.028 x 84.24 um, pack 157.032 x 40.5 um | `doc/floorplan.rst` |
| Channels between partitions | at most 12 um, plain | 2.74 um between banks, 5.4 um bank to pack, no rows in them | top floorplan (`scripts/check_floorplan.tcl`) |
| Bank: timing at sign-off | met in every mode and corner | setup +16.2 ps at SS, hold +0.3 ps at FF, both modes; slew and capacitance clean | bank-16 `signoff` |
| Pack: timing at sign-off | met in every mode and corner | setup +15.9 ps at SS, hold +4.5 ps at FF, both modes | pack-16 `signoff` |
| Top: timing at sign-off | as above | setup +9.1 ps at SS, hold +4.6 ps at FF, both modes; slew and capacitance clean (top-16: -26.5 ps on 28 endpoints, 25 slew pins) | top-18 `signoff` |
| Bank, pack: routing | no violations | none; DRC and LVS pass at sign-off | bank-16, pack-16 |
| Top: routing | no overflow, no violations | no overflow at global routing; no violations after the first route and after each ECO round's route; DRC (184 of 920 windows) and LVS pass at sign-off | top-18 |
| SLVT share | at most 35% at each level | 0% at every level | bank-16, pack-16, top-18 |
| IR drop | at most 3% per rail (top 2%, partitions 1% each) | bank 0.85% VDD, 0.88% VSS; pack 0.25%, 0.27%; top 1.53% VDD, 1.43% VSS | bank-16, pack-16, top-18 `signoff` |
| Scan chains | at most 3,000 flip-flops each | 18 chains of 2,379 at the top, each shifted end to end on the final netlists (SCAN PASS) | top-18, bank-16, pack-16 |
| Flat port slack | non-negative at every port of all four banks | setup at SS: one L2 control input of each bank, -1.3 to -7.5 ps; hold at FF: one of `u_bank3`'s, -1.3 ps; every other group positive, the return outputs included (top-16: -26.3 ps); **open** on top-18. Top-19 with bank-20 and pack-17 (budget version 2): every group non-negative in both modes at SS and FF (L2 inputs setup +45.0 ps, hold +4.3 ps at worst), on a top that fails its port skew check | top-18 with bank-16 and pack-16 (`runs/seventh_pass.rst`); top-19 (`runs/release_1_0.rst`, commit 47bf6b2) |
| Store throughput | 1 eight-lane store per 2 cycles | 2.000 cycles (workload columns chosen for even banks; worst columns 2.07) | `test=workload` |
| Independent atomics | 4 per cycle | 4.000 | `test=workload` |
| Same-address integer atomics | 1 per cycle | 1.000 | `test=workload` |
| Same-address float atomics | 1 per 3 cycles | 0.333 | `test=workload` |
| Atomic latency, hit | at most 14 cycles | 12 (integer 10, float 12) | `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 29 of 30 and 19 of 20 in control, the two survivors changing no output; pack 30 of 30 and 20 of 20; top passes `signoff`'s mutant check | `signoff`, top-18 |
| Coverage | 90% of lines and branches | bank 100% of lines and branches; pack 100%; top 99.9% of lines and branches | `signoff run --only` |
| CI time | about 20 minutes | 597 s on the last CI run (commit f57b156) | `.ci/run` |
| Sign-off verdicts | `SIGNOFF PASS` | bank **SIGNOFF PASS** (bank-16); pack **SIGNOFF PASS** (pack-16); top **SIGNOFF PASS** (top-18) | `build/signoff/LEVEL/` |

Open items:

- **Release build and the top's ECO.** Top-19's ECO rounds could not route only the nets that they changed:
  the router stopped on DRT-1231 at a flip-flop pin that no round had touched, once in the round's session and
  once in a new one. Each round now routes the whole top again (commit 47bf6b2). That routed clean, but it
  moves the long crossbar nets' parasitics: the first round aimed at setup +10.1 ps and the second read
  -49.5 ps on the new wires. The second round's repair and route happened to land at +2.0 ps. A round that
  routes everything cannot hold what it aims at, so the ECO does not converge by construction
  (`runs/release_1_0.rst`).
- **Flat timing on version 2.** Flat timing of top-19 with bank-20 and pack-17 reads non-negative slack in
  every port group of every bank and of the pack, in `func` and `shift` at SS and FF (L2 inputs: setup +45.0 ps
  at worst, hold +4.3 ps), and the script passes on its own checks, but on a top that fails its own port skew check
  (`runs/release_1_0.rst`). The physical report and the scan shift (SCAN PASS) pass on the release build too.
- **Release 1.0.** The hand-off from the release build and the top's
  `signoff --release` have not run. The top's `--release` run was started beside its ordinary sign-off and
  stopped, because the two together took 46 GB of memory and 16 GB of swap.
- **Partition timing views.** Their input checks are single values taken at an ideal input transition, so the
  top reads the banks' inputs up to 104 ps better for setup through the views than flat timing does
  (`make view-timing` on top-18, `runs/release_1_0.rst`). Flat timing is the reference.
- **One `make signoff`.** The release build's stages took 6.5 h of stage time up to the top's GDS, the
  partitions' sign-off included (`runs/stage_times.csv`); with the top's sign-off and flat timing one
  `make signoff` takes about 7 h on this machine, over the six hours aimed at. The top's two ECO rounds (76 and
  82 minutes) are what holds it back.
- The worst image columns at the common widths run at 2.07 cycles a store, and line writes behind a waiting
  atomic are taken two in five cycles (`doc/protocol_models.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks (benches and mutants at every level, the bank through global placement, the floorplan check and the early sign-off checks) |
| `make sau_bank`, `make sau_pack`, `make sau` | One level through the whole flow to GDS in `build/flow/LEVEL/` (`doc/flow.rst`) |
| `make signoff` | Every level to GDS, `signoff` on each level, then the project's own checks: physical targets, flat timing and the scan shift simulation |
| `make physical`, `make flat-timing`, `make scan-shift`, `make clock-report` | One of the project's own checks; each has a `-catches` target that runs its bad inputs |
| `make view-timing` | The top's slack at the partitions' pins through their views beside flat timing's, after `make flat-timing` |
| `make handoff` | The hand-off views of every level with their manifest (`doc/integration.rst`); `make handoff-catches` runs its bad inputs |
| `make stage-times` | Copies the build's stage times into `runs/stage_times.csv` |
| `make model` | The Murphi protocol models (outside CI) |
| `tb/run_sau_tb.sh`, `tb/bank/run.sh`, `tb/pack/run.sh` | The testbenches alone |
| `python3 -m model.generate` | Regenerates the top testbench's vectors from the reference model |

The tools are those of the machine: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command whose
configurations are in `signoff/`. Only a `SIGNOFF PASS` of `signoff` counts as signed off. `make model` needs
Debian's `rumur`. `.ci/run` installs the Debian packages that CI needs and runs `make ci`.

Make `build/` a link to a folder outside the checkout before a long run. The partitions build side by side on seven
threads each (`make -j2 sau_bank sau_pack`) and the top on fourteen.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The behaviour, structure, pipeline, memories and clocking |
| `doc/interface.rst` | Ports, operations, descriptors, formats, ordering outcomes and reset |
| `doc/floorplan.rst` | Floorplan, pins, power grid, and the derivation of sizes and partition budgets |
| `doc/flow.rst` | The implementation flow, its stages and the project's own checks |
| `doc/integration.rst` | What the cluster must do around the unit |
| `doc/verification.rst` | The reference model, the top testbench and its runs |
| `doc/protocol_models.rst` | The Murphi models of the L2 link and the bank pipeline |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `runs/` | Run records, the run table `runs/runs.csv` and layout pictures |
