# Gouveia-SAU

Gouveia-SAU is the typed image store and atomic unit of one GPU shader cluster. It takes eight-lane requests on its
west edge, converts store texels to the surface's format in a pack partition, merges them into 32-byte line
writes to four cached bank partitions, executes R32 integer and float atomics in the banks, and returns the prior
values in request order. Each bank fills and evicts over its own 256-bit L2 link on the east edge. The design is
SystemVerilog, built in ASAP7 for 850 MHz with an own Tcl flow on OpenROAD and Yosys.

![Top level after detailed routing](runs/sau_final.png)

The picture is the routed top level (run top-13, with 2,619 router violations left), with `u_pack` in the north
band beside the keep-out, the four banks in the east column with the crossbar band between `u_bank1` and
`u_bank2`, and the top's own logic in the 81 um spine. The routed bank of run bank-11 is in
`runs/sau_bank_final.png`, the routed pack of run pack-11 in `runs/sau_pack_final.png`, and the top after global
routing (run top-11) in `runs/sau_grt.png`.

## Status

The design is **not signed off**. Both partitions are: `signoff` gives **SIGNOFF PASS sau_bank** on run
bank-11, after an ECO of 31 threshold-voltage swaps, and **SIGNOFF PASS sau_pack** on run pack-11, after an ECO
of 15 swaps for setup and 10 for hold (setup +16.9 ps at SS, hold +2.2 ps at FF). The top (run top-13) now has a
routed layout, a GDS and a whole `signoff` run, which gives **SIGNOFF FAIL sau**: its detailed route was capped
at three iterations to fit the session and left 2,619 violations; setup misses by 247.7 ps at SS (structural,
through the issue stage), hold by 19.8 ps at FF; static drop is 4.1% on VDD against the top's 2%; clock slew at
TT and the partitions' abstracts fail, the latter because top-13 was placed against the partitions' clock-tree
abstracts (see the open items). Flat timing has run on all four bank contexts and the scan shift passes through
all 18 chains on the final netlists. The RTL is frozen at commit 21f78d1 (see below).

The table holds the specification's targets against the figures measured so far. Each figure names its run in
`runs/runs.csv`. Runs bank-11, pack-11 and top-11 were built from synthesis with the flow of commit 856c34c
(the pack's hold ECO with that of commit ce83465; both partitions' ECO, final, GDS and view stages ran again by
`make` on the flow of commit b67d1a4 before their sign-off runs), the partitions by `make` at seven threads and the
top stage by stage at eight threads against views of the partitions' clock-tree databases; run top-12 took
top-11's clock-tree database with the final obstructions added and routed it against the final views at ten
threads, with the flow of commit b073715 (run top-12a: the same with the track reserves that commit a174e5f adds to the top's settings);
run top-13 took top-12a's global route and routed it in detail at fourteen threads, capped at three iterations,
then ran the ECO (none at the top), final and stream stages, all with the committed stage scripts of commit
0da7d52, stage by stage by hand (`runs/third_pass.rst` gives the steps; `make sau` builds against the final views
and routes without a cap, and has not run on this floorplan); runs top-9 and
pack-8 used commits 8b753bf and 788b5f6. The records are `runs/third_pass.rst` for this pass and
`runs/second_pass.rst`, `runs/first_full_pass.rst`, `runs/top_clock_tree.rst`, `runs/flat_timing.rst` and
`runs/scan_shift.rst` before it. Timing figures are at SS for setup and FF for hold, with 5% derates and the
register files' typical-only view derated by 10%, so every figure that involves a register file is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C | constraints at 1,176 ps in `func`, 10 ns in `shift` | `constraints/` |
| Bank: cells (first synthesis) | 19,000 estimate, 57,000 cap | 21,428 cells, 6,484 flip-flops, 5 macros | bank-6 |
| Pack: cells (first synthesis), `LANES` | 22,000 estimate at 4 lanes, 66,000 cap | 27,758 cells at `LANES` = 4 | pack-6 |
| Top's own logic: cells | 13,000 estimate, 39,000 cap | 41,341 cells (46,606 with buffers), **open** | top-7, top-11 |
| Bank: utilization | 53% | 55.2% placed; 65.5% routed (4,675 of 7,138 um2), with port buffers and 680 hold cells, **open** | bank-6, bank-11 |
| Pack: utilization | 58% | 57.7% placed; 62.5% routed (3,448 of 5,520 um2), **open** | pack-6, pack-11 |
| Die, bank, pack outlines | die about twice as tall as wide | die 220.536 x 403.38 um (1.83), bank 134.028 x 73.17 um, pack 157.032 x 37.8 um | `doc/floorplan.rst` |
| Channels between partitions | at most 12 um, plain | 2.86 um between banks, 5.40 um bank to pack; no cell, pin or net below M8 in the keep-out | top-13 (`scripts/report_physical.tcl`) |
| Bank: WNS / hold at sign-off | met in every mode and corner | setup +10.8 ps at SS, hold +1.6 ps at FF, slew and capacitance clean | bank-11 `signoff` |
| Pack: WNS / hold at sign-off | met in every mode and corner | setup +16.9 ps at SS, hold +2.2 ps at FF after the hold ECO (hold -1.0 ps on 4 endpoints before it), slew and capacitance clean | pack-11 `signoff` |
| Top: WNS / hold at sign-off | as above | setup -247.7 ps at SS (1,065 of 30,007 endpoints; +82.3 ps at TT, +194.3 ps at FF; shift +5,111.5 ps at SS), hold -19.8 ps at FF (65 endpoints) and -5.5 ps at SS on the L2 outputs, both modes; 73 pins over the 320 ps data slew limit (queue head-data inverters driving the crossbar nets south); clock slew 100.8 ps at TT on 51 register clock pins (limit 60), **open** | top-13 `signoff` |
| Bank: routing | no violations | none after seven iterations; sign-off's routing, DRC and LVS checks pass | bank-11 |
| Pack: routing | no violations | none after twelve iterations; sign-off's routing and LVS checks pass | pack-11 |
| Top: routing | no overflow, no violations | no global-route overflow; 23,260 violations after the first detailed iteration, 3,753 after the second and 2,619 after the third, where the route was capped; sign-off: 2,362 routing violations and no open net, 110 shorts in its LVS trace and 185 markers in 12 judged DRC rules on 189 of 943 windows, **open** | top-13, top-13 `signoff` |
| SLVT share | at most 35% at each level | 0% (LVT and RVT only) at every level | bank-11, top-13 (`scripts/report_physical.tcl`) |
| IR drop | at most 3% per rail with 2.5 mW a register file (top 2%, partitions 1% each) | bank 0.95% (6.6 mV) against 1%; pack 0.27% (1.9 mV) against 1%; top 4.1% on VDD (29.0 mV, over `u_bank1`) and 3.9% on VSS (27.1 mV, over `u_bank2`) against 2%, fed only at the top's ten M9 pin shapes on each rail, **open** | bank-11, pack-11, top-13 `signoff` |
| Scan chains | at most 3,000 flip-flops each | 18 chains of 2,301 to 2,304, all shifted end to end on the final netlists of top-13, bank-11 and pack-11 (SCAN PASS) | `runs/third_pass.rst` |
| Flat port slack | reported for every bank port | worst bank `u_bank1`: ready output -263.4 ps at SS; crossbar inputs +66.6 ps at the least (`u_bank3`); L2 inputs down to -148.8 ps (`u_bank3`); at FF, hold down to -24.6 ps on return outputs (`u_bank2`) and -6.3 ps (`u_bank3`'s scan output), ready outputs +127.5 ps or more (func, on the sign-off parasitics of top-13, bank-11 and pack-11); the script's own bound check fails, cause not found, **open** | `runs/third_pass.rst` |
| Store throughput | 1 eight-lane store per 2 cycles | 2.000 cycles (workload columns chosen for even banks; worst columns 2.07) | `test=workload` |
| Independent atomics | 4 per cycle | 4.000 | `test=workload` |
| Same-address integer atomics | 1 per cycle | 1.000 | `test=workload` |
| Same-address float atomics | 1 per 3 cycles | 0.333 | `test=workload` |
| Atomic latency, hit | at most 14 cycles | 12 (integer 10, float 12) | `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 20 of 20 in control; pack 30 of 30 and 20 of 20 in control, with the one-edge reset test that caught the last survivor (`signoff run --only bench,mutants`); top 100% of mutants and of control mutants (11 set aside by the tool's rule and drawn again), on this RTL (`signoff run --only`) | `signoff` |
| Coverage | 90% of lines and branches | bank 100% of lines and branches; pack 100% of lines and branches; top 99.9% of lines and 99.9% of branches (`signoff run --only`, this RTL) | `signoff` |
| Sign-off verdicts | `SIGNOFF PASS` | bank **SIGNOFF PASS** (bank-11); pack **SIGNOFF PASS** (pack-11, after its hold ECO; **SIGNOFF FAIL** before it, on hold at FF); top **SIGNOFF FAIL** (top-13: macros and clocks fail; size, electrical, slack, routing, lvs, drc and ir open on their pending rows; 20 checks pass) | `build/signoff/LEVEL/` |

Open items, each with its cause in the run records or in `signoff/pending`:

- **Top layout and sign-off.** Run top-13's detailed route was capped at three iterations, so that the final
  stage, the GDS and a whole sign-off run fitted in one session, and it left 2,619 violations spread over the
  spine (mostly M2 end-of-line keep-outs). Sign-off traced 110 shorts and found 185 markers in 12 judged DRC
  rules on the 189 windows it drew. A route to the router's own end (as `make sau` runs it) is the next step;
  at fourteen threads the three iterations took 2 hours 17 minutes. `make signoff` as a whole has not run on this floorplan.
- **Abstracts.** Top-13 was placed against the partitions' clock-tree abstracts, and the final abstracts'
  obstructions were added to those masters before global routing. Sign-off's macros check compares the masters
  in the top's database with the final LEFs and fails on ten differences for each partition (the obstructions
  on M2 to M6 and more). A top built by `make`, which reads the final views from the start, does not carry them.
- **Top timing.** Setup misses by 247.7 ps at SS (top-13, sign-off). The worst paths run from `issue_op` and
  from each bank's ready output (about 600 ps after the bank's clock pin) through the issue stage's room check
  into the queues' entry gates and the route and address stages' clock-gate enables. Taking the bank's ready out
  of the room check missed the store throughput (2.016 cycles against 2.000), so the RTL is unchanged; the
  registered issue-stage stall and the rebudget of the ready output are the work that remains. Hold misses by
  19.8 ps at FF on `u_bank2`'s return data into the collector and by 5.5 ps at SS on `u_bank3`'s L2 outputs.
  The top repairs nothing after global routing, and 73 data pins exceed the slew limit (up to 488 ps, mostly
  the inverters after queue 3's head-data flip-flops that drive the crossbar nets to `u_bank3`); 51 register
  clock pins of queue 0 exceed the clock slew limit at TT (100.8 ps against 60), a cause not yet analysed.
- **Top IR drop.** Static drop is 4.1% on VDD and 3.9% on VSS against the top's 2%, with the supplies entering
  only at the top's ten M9 pin shapes a rail; the worst points lie over `u_bank1` and `u_bank2`, in the middle
  of the die's height.
- **Partition utilization.** Port and hold cells take the bank to 65.5% (target 53%) and the pack to 62.5%
  (target 58%).
- The top's own logic is over its size cap (41,341 cells against 39,000), and the worst image columns at the
  common widths run at 2.07 cycles a store.
- The crossbar band between `u_bank1` and `u_bank2` is nearly empty after placement, since the placer draws the
  top's logic into the spine (`runs/sau_grt.png`).

### RTL freeze

The RTL is frozen at commit 21f78d1, the last commit that changed `rtl/`. The runs of this stage call for RTL
work in the top's issue stage (a registered stall for the route and address stages), which the throughput
target has so far ruled out in its simple form; any later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks (benches and mutants at every level, the bank through global placement, the floorplan check and the early sign-off checks) |
| `make sau_bank`, `make sau_pack`, `make sau` | One level through the whole flow to GDS in `build/flow/LEVEL/` (`doc/flow.rst`) |
| `make signoff` | Every level to GDS, `signoff` on each level, then the project's own checks: physical targets, flat timing and the scan shift simulation |
| `make physical`, `make flat-timing`, `make scan-shift` | One of the project's own checks; each has a `-catches` target that runs its bad inputs |
| `make model` | The Murphi protocol models (outside CI) |
| `tb/run_sau_tb.sh`, `tb/bank/run.sh`, `tb/pack/run.sh` | The testbenches alone |
| `python3 -m model.generate` | Regenerates the top testbench's vectors from the reference model |

The tools are those of the machine: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command whose
configurations are in `signoff/`. Only a `SIGNOFF PASS` of `signoff` counts as signed off. `make model` needs
Debian's `rumur`. `.ci/run` installs the Debian packages that CI needs and runs `make ci`.

Make `build/` a link to a folder outside the checkout before a long run.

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
