# Gouveia-SAU

Gouveia-SAU is the typed image store and atomic unit of one GPU shader cluster. It takes eight-lane requests on its
west edge, converts store texels to the surface's format in a pack partition, merges them into 32-byte line
writes to four cached bank partitions, executes R32 integer and float atomics in the banks, and returns the prior
values in request order. Each bank fills and evicts over its own 256-bit L2 link on the east edge. The design is
SystemVerilog, built in ASAP7 for 850 MHz with an own Tcl flow on OpenROAD and Yosys.

![Top level after global routing](runs/sau_grt.png)

The picture is the top level after its clock tree and global routing (run top-8), with `u_pack` in the north
band beside the keep-out, the four banks in the east column, the crossbar band between `u_bank1` and `u_bank2`
and the port buffers along the west edge and in the east strip. The routed partitions are in
`runs/sau_bank_final.png` and `runs/sau_pack_final.png`.

## Status

The design is **not signed off**. The partitions have gone through the whole flow to GDS once, with their
detailed routing stopped early, and each has had a whole `signoff` run, which fails. The top has been placed,
given a clock tree and globally routed, but not yet detail-routed, so it has no GDS and no `signoff` run. The RTL
is frozen at commit 21f78d1 (see below).

The table holds the specification's targets against the figures measured so far. Each figure names its run in
`runs/runs.csv`. Runs bank-8, pack-8 and top-8 used the flow scripts and settings of commit 788b5f6, stage by
stage; top-8 ran against partition views from the partitions' clock-tree stage, since their routed views came
later. Their records are `runs/first_full_pass.rst`, `runs/top_clock_tree.rst`, `runs/flat_timing.rst` and
`runs/scan_shift.rst`. Timing figures are at SS for setup and FF for hold,
with 5% derates and the register files' typical-only view derated by 10%, so every figure that involves a
register file is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C | constraints at 1,176 ps in `func`, 10 ns in `shift` | `constraints/` |
| Bank: cells (first synthesis) | 19,000 estimate, 57,000 cap | 21,428 cells, 6,484 flip-flops, 5 macros | bank-6 |
| Pack: cells (first synthesis), `LANES` | 22,000 estimate at 4 lanes, 66,000 cap | 27,758 cells at `LANES` = 4 | pack-6 |
| Top's own logic: cells | 13,000 estimate, 39,000 cap | 41,341 cells (46,600 with buffers), **open** | top-7 |
| Bank: utilization | 53% | 55.2% placed; 66.5% routed, with 958 port buffers and 5,900 hold buffers, **open** | bank-6, bank-8 |
| Pack: utilization | 58% | 57.7% placed; 62.7% routed, **open** | pack-6, pack-8 |
| Die, bank, pack outlines | die about twice as tall as wide | die 189.432 x 403.38 um, bank 134.028 x 73.17 um, pack 157.032 x 37.8 um | `doc/floorplan.rst` |
| Channels between partitions | at most 12 um, plain | 2.86 um between banks, 5.40 um bank to pack, 1.25 um pack to keep-out | top-7 (`make physical`) |
| Bank: WNS / hold at sign-off | met in every mode and corner | setup -51.8 ps at SS (32 endpoints), hold -1.9 ps at FF (2), slew over 0.32 ns on 26 pins, **open** | bank-8 `signoff` |
| Pack: WNS / hold at sign-off | as above | setup -25.2 ps at SS (15 endpoints), hold +0.7 ps at FF, slew and capacitance clean, **open** | pack-8 `signoff` |
| Top: WNS / hold after the clock tree | as above | setup -334.5 ps at SS, hold -99.8 ps at SS and -81.9 ps at FF, **open** | top-8 |
| Bank: routing | no violations | 14,661 after the router's first iteration (no violations after eight in the lost run), **open** | bank-8, bank-7 |
| Pack: routing | no violations | 7,579 after the second iteration, **open** | pack-8 |
| Top: global routing | no overflow | 7,243 overflows, **open** | top-8 |
| SLVT share | at most 35% at each level | 0% (LVT and RVT only) in the bank and pack | bank-8, pack-8 (`make physical`) |
| IR drop | at most 3% per rail with 2.5 mW a register file (top 2%, partitions 1% each) | bank 0.95% (6.6 mV) and pack 0.28% (2.0 mV) against 1% each; top not measured, **open** | bank-8, pack-8 `signoff` |
| Scan chains | at most 3,000 flip-flops each | 18 chains of 2,301 to 2,304, all shifted end to end | `runs/scan_shift.rst` |
| Flat port slack | reported for every bank port | worst bank `u_bank0`: crossbar inputs -1,611 ps, its ready output -391 ps; L2 inputs down to -212 ps (`u_bank3`); hold on L2 outputs down to -58 ps (func, SS and FF, top on global-route estimates), **open** | `runs/flat_timing.rst` |
| Store throughput | 1 eight-lane store per 2 cycles | 2.000 cycles (workload columns chosen for even banks; worst columns 2.07) | `test=workload` |
| Independent atomics | 4 per cycle | 4.000 | `test=workload` |
| Same-address integer atomics | 1 per cycle | 1.000 | `test=workload` |
| Same-address float atomics | 1 per 3 cycles | 0.333 | `test=workload` |
| Atomic latency, hit | at most 14 cycles | 12 (integer 10, float 12) | `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 100% and 100% in control, pack 100% and 95%; top 30/30 and 20/20 in CI | `signoff` |
| Coverage | 90% of lines and branches | bank and pack 100% of lines and branches; top 99.9% in CI | `signoff` |
| Sign-off verdicts | `SIGNOFF PASS` | bank **SIGNOFF FAIL** (routing, drc, lvs, slack, electrical); pack **SIGNOFF FAIL** (routing, drc, lvs, slack); top not run (an early run on its global-routed database passed its 5 constraint checks) | `build/signoff/LEVEL/` |

Open items, each with its cause in the run records or in `signoff/pending`:

- **Routing runtime.** A full detailed route of the bank took three hours and ended clean, but that database was
  lost; the pack's did not converge in two and a half hours. This pass stops the router after one or two
  iterations, so the partitions' layouts carry routing and DRC violations.
- **Top timing.** After the clock tree the top misses setup by 335 ps and hold by 100 ps. The worst paths are
  clock-gate enables behind the issue stage's stall (about 1 ns of logic from `issue_op` to the route stage's
  gate) and the bank's ready into the queues' room check, and the bank's 367 ps insertion delay pulls the top's
  flip-flops to 530 to 840 ps of latency. Taking the bank's ready out of the room check missed the store
  throughput (2.016 cycles against 2.000), so the RTL is unchanged.
- **Top layout.** Global routing leaves 7,243 overflows, and repair after global routing could not be legalized
  over the partitions. The top has no detailed route, GDS or `signoff` run yet, so its IR drop is not measured
  and flat timing ran on its global-route estimates only.
- **Partition utilization.** Port and hold buffers take the bank to 66.5% (target 53%) and the pack to 62.7%
  (target 58%).
- The top's own logic is over its size cap (41,341 cells against 39,000), and the worst image columns at the
  common widths run at 2.07 cycles a store.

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
