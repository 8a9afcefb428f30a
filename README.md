# Gouveia-SAU

Gouveia-SAU is the typed image store and atomic unit of one GPU shader cluster. It takes eight-lane requests on its
west edge, converts store texels to the surface's format in a pack partition, merges them into 32-byte line
writes to four cached bank partitions, executes R32 integer and float atomics in the banks, and returns the prior
values in request order. Each bank fills and evicts over its own 256-bit L2 link on the east edge. The design is
SystemVerilog, built in ASAP7 for 850 MHz with an own Tcl flow on OpenROAD and Yosys.

![Top level after detailed routing](runs/sau_final.png)

The picture is the finished top level (run top-9), with `u_pack` in the north band beside the keep-out, the four
banks in the east column, the crossbar band between `u_bank1` and `u_bank2`, the descriptor table in the spine
and the port buffers along the west edge and in the east strip. The routed bank of run bank-9 is in
`runs/sau_bank_final.png`, the pack of run pack-8 in `runs/sau_pack_final.png`.

## Status

The design is **not signed off**. Every level now has a GDS and a whole `signoff` run, but the top's run was
stopped by the kernel for memory before its last four checks and gave no verdict. The bank routes clean and
passes every sign-off check but setup, which it misses by 10 ps on 5 endpoints. The pack's layout still
comes from a detailed route stopped after its second iteration. The top's detailed route was stopped after its
first iteration with 84,392 violations, behind a global route that overflowed 12,813 times where the pack's
pins meet the 5.4 um channel above `u_bank0`, and its setup misses are structural. The RTL is frozen at commit
21f78d1 (see below).

The table holds the specification's targets against the figures measured so far. Each figure names its run in
`runs/runs.csv`. Run bank-9 used the flow of commit 0aaaa3a from the clock tree on; top-9 used the flow of
commit 8b753bf from the clock tree on, stage by stage, against the routed views of bank-8 and pack-8; pack-8
and the earlier runs used commit 788b5f6. The records are `runs/second_pass.rst` for this pass and
`runs/first_full_pass.rst`, `runs/top_clock_tree.rst`, `runs/flat_timing.rst` and `runs/scan_shift.rst` before
it. Timing figures are at SS for setup and FF for hold, with 5% derates and the register files' typical-only
view derated by 10%, so every figure that involves a register file is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C | constraints at 1,176 ps in `func`, 10 ns in `shift` | `constraints/` |
| Bank: cells (first synthesis) | 19,000 estimate, 57,000 cap | 21,428 cells, 6,484 flip-flops, 5 macros | bank-6 |
| Pack: cells (first synthesis), `LANES` | 22,000 estimate at 4 lanes, 66,000 cap | 27,758 cells at `LANES` = 4 | pack-6 |
| Top's own logic: cells | 13,000 estimate, 39,000 cap | 41,341 cells (46,600 with buffers), **open** | top-7 |
| Bank: utilization | 53% | 55.2% placed; 65.5% routed, with 958 port buffers and 800 hold cells, **open** | bank-6, bank-9 |
| Pack: utilization | 58% | 57.7% placed; 62.7% routed, **open** | pack-6, pack-8 |
| Die, bank, pack outlines | die about twice as tall as wide | die 189.432 x 403.38 um, bank 134.028 x 73.17 um, pack 157.032 x 37.8 um | `doc/floorplan.rst` |
| Channels between partitions | at most 12 um, plain | 2.86 um between banks, 5.40 um bank to pack, 1.25 um pack to keep-out | top-9 (`scripts/report_physical.tcl`) |
| Bank: WNS / hold at sign-off | met in every mode and corner | setup -10.0 ps at SS (5 of 13,650 endpoints), hold +1.6 ps at FF, slew and capacitance clean, **open** | bank-9 `signoff` |
| Pack: WNS / hold at sign-off | as above | setup -25.2 ps at SS (15 endpoints), hold +0.7 ps at FF, slew and capacitance clean, **open** | pack-8 `signoff` |
| Top: WNS / hold at sign-off | as above | setup -1,318 ps at SS (5,562 of 30,007 endpoints), hold -653 ps at SS and -611 ps at FF, on the layout after the first routing iteration; 1,065 pins over the slew limit, **open** | top-9 `signoff` |
| Bank: routing | no violations | none after seven iterations; sign-off's routing, DRC and LVS checks pass | bank-9 |
| Pack: routing | no violations | 7,579 after the second iteration (3,945 in the stopped run pack-9), **open** | pack-8, pack-9 |
| Top: routing | no overflow, no violations | 12,813 global-route overflows; 84,392 violations after the first detailed iteration, **open** | top-9 |
| SLVT share | at most 35% at each level | 0% (LVT and RVT only) at every level | bank-9, pack-8, top-9 (`scripts/report_physical.tcl`) |
| IR drop | at most 3% per rail with 2.5 mW a register file (top 2%, partitions 1% each) | bank 0.95% (6.6 mV) and pack 0.28% (2.0 mV) against 1% each; top not measured (its sign-off run stopped before the drop analysis), **open** | bank-9, pack-8, top-9 `signoff` |
| Scan chains | at most 3,000 flip-flops each | 18 chains of 2,301 to 2,304, all shifted end to end on the final netlists of top-9, bank-8 and pack-8 | `runs/second_pass.rst` |
| Flat port slack | reported for every bank port | worst bank `u_bank0`: crossbar inputs -1,596 ps and its ready output -592 ps at SS; L2 inputs down to -191 ps (`u_bank3`); at FF, hold down to -46 ps on L2 outputs and -228 ps on ready outputs (func, on the sign-off parasitics of top-9 after its first routing iteration, bank-8 and pack-8), **open** | `runs/second_pass.rst` |
| Store throughput | 1 eight-lane store per 2 cycles | 2.000 cycles (workload columns chosen for even banks; worst columns 2.07) | `test=workload` |
| Independent atomics | 4 per cycle | 4.000 | `test=workload` |
| Same-address integer atomics | 1 per cycle | 1.000 | `test=workload` |
| Same-address float atomics | 1 per 3 cycles | 0.333 | `test=workload` |
| Atomic latency, hit | at most 14 cycles | 12 (integer 10, float 12) | `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 100% and 100% in control, pack 100% and 95%; top 30 of 30 and 20 of 20 | `signoff` |
| Coverage | 90% of lines and branches | bank and pack 100% of lines and branches; top passed (2 points uncovered) | `signoff` |
| Sign-off verdicts | `SIGNOFF PASS` | bank **SIGNOFF OPEN** (setup alone); pack **SIGNOFF FAIL** (routing, drc, lvs, slack; run pack-8); top: no verdict, since the run was stopped for memory after 19 checks, with gatesim (a bench fault, fixed since), electrical, slack and equiv failed, the cell count open, and lvs, routing, drc and ir not run | `build/signoff/LEVEL/` |

Open items, each with its cause in the run records or in `signoff/pending`:

- **Top sign-off.** The top's run stopped when its process that held lvs, routing, drc and ir grew to 40 GB on
  the top's unfinished layout; those four checks have no result. Its gate-level runs failed because the bench
  judged the outputs at a falling edge at time 0 when `clk` started at 1; the bench now ignores that edge (a
  gatesim-only `signoff` run on the same netlists then passed 22 of 22), but no whole run has judged the top
  since. Its equivalence check counts the partitions' scan inputs, which the flow stitches at the top, as
  differences.
- **Bank setup.** The routed bank misses setup by 10 ps at SS on 5 endpoints. The flow's ECO stage met a 15 ps
  margin on parasitics that match sign-off's, but its incremental detailed route then broke the layout (399,640
  markers at 30% of its first iteration), so no level enables its repair yet.
- **Pack routing.** With the new track reserves the pack's router left 3,945 violations after its second
  iteration (7,579 before), but that run was stopped for memory while the top routed, so the pack's layout is
  still pack-8's, with 7,579 violations, its DRC markers and LVS shorts.
- **Top layout.** 475 of the pack's 1,045 signal pins lie east of the spine, above `u_bank0`, and their wires must
  turn west in the 5.4 um channel between the pack and `u_bank0`, which holds under 300 horizontal tracks. That
  channel is where the top's global route overflows, and the detailed route carries the violations. Keeping the
  pack's pins above the spine, or a channel of up to 12 um, is the fix for the next floorplan.
- **Top timing.** The top misses setup by about 350 ps after the clock tree. The worst paths are clock-gate
  enables behind the issue stage's stall (about 1 ns of logic from `issue_op` to the route stage's gate) and the
  bank's ready into the queues' room check, and the bank's 367 ps insertion delay pulls the top's flip-flops to
  530 to 840 ps of latency. Taking the bank's ready out of the room check missed the store throughput (2.016
  cycles against 2.000), so the RTL is unchanged. Repair after global routing and setup repair after the tree
  stay off at the top.
- **Partition utilization.** Port and hold cells take the bank to 65.5% (target 53%) and the pack to 62.7%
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
