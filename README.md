# Gouveia-SAU

Gouveia-SAU is the typed image store and atomic unit of one GPU shader cluster. It takes eight-lane requests on its
west edge, converts store texels to the surface's format in a pack partition, merges them into 32-byte line
writes to four cached bank partitions, executes R32 integer and float atomics in the banks, and returns the prior
values in request order. Each bank fills and evicts over its own 256-bit L2 link on the east edge. The design is
SystemVerilog, built in ASAP7 for 850 MHz with an own Tcl flow on OpenROAD and Yosys.

![Top level after routing, run top-16](runs/sau_final.png)

The picture is the routed top of run top-16, the current design: `u_pack` in the north band beside the keep-out,
the four banks in the east column with plain 2.74 um channels between them, and the top's own logic in the
81 um spine. The routed bank and pack (runs bank-16 and pack-16, the same layouts as bank-14 and pack-14) are in
`runs/sau_bank_final.png` and `runs/sau_pack_final.png`.

## Status

The design is **not signed off**. Both partitions are: `signoff` gives **SIGNOFF PASS sau_bank** (27 checks) on
run bank-16 and **SIGNOFF PASS sau_pack** (26 checks) on run pack-16. Every level of this pass was built by
`make` from synthesis on an empty build folder, the partitions at seven threads each on the flow and RTL of
commit 0aa4a3e (which repeated runs bank-14 and pack-14 exactly) and the top at 14 threads on commit 3796f34
(`runs/sixth_pass.rst`). The top, run top-16, is the first top of the current design routed to the router's own
end (no violations after eight iterations) and through the ECO, GDS and a whole `signoff` run. That run gave **SIGNOFF FAIL sau**: it misses setup by 26.5 ps at
SS on 28 endpoints inside the top and the slew limit on 25 pins, both open on their pending rows, and its other
failures were pending rows that no longer named a miss (size, macros, routing, IR drop, DRC, LVS, clocks), which
are now removed. Hold passes at every corner in both modes.

This pass changed the top's clock tree. The tree builder had balanced the partitions' `clk` pins by their views'
longest tree paths and put the top's own flip-flops about 110 ps after the banks' registers, behind chains of
delay buffers. The top now builds its own tree with the partitions off the clock and taps each partition's `clk`
pin from it where the partition's registers meet the top's own: the top's flip-flops sit at 478 ps mean instead
of about 710, the partitions' registers 3.5 to 23.0 ps after them, and setup after global routing went from
-74.0 ps (TNS -839 ps) to -8.8 ps (TNS -26.8 ps). The top's ECO now adds cells (slew and hold buffers, delay
cells at hold misses that repair leaves) and routes the changed nets again. The RTL, frozen at commit 21f78d1,
changed once since, for the registered bank grant of the fourth pass (`runs/fourth_pass.rst`). Earlier passes are
in `runs/fifth_pass.rst`, `runs/third_pass.rst`, `runs/second_pass.rst` and `runs/first_full_pass.rst`, with
`runs/outlines.rst`, `runs/clock_structure.rst`, `runs/power_grid.rst` and `runs/flat_timing.rst` for the studies
behind them. Each figure names its run in `runs/runs.csv`, and stage times are in `runs/stage_times.csv`. Timing
figures are at SS for setup and FF for hold, with 5% derates and the register files' typical-only view derated
by 10%, so every figure that involves a register file is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C | constraints at 1,176 ps in `func`, 10 ns in `shift` | `constraints/` |
| Bank: cells (synthesis) | 19,000 estimate, 57,000 cap | 22,494 cells, 6,817 flip-flops, 5 macros | bank-14 |
| Pack: cells (synthesis), `LANES` | 22,000 estimate at 4 lanes, 66,000 cap | 27,758 cells at `LANES` = 4 | pack-14 |
| Top's own logic: cells | 94,000 cap (twice the corrected estimate) | 46,824 cells with buffers at synthesis; `signoff`'s size check passes | top-16 |
| Bank: utilization | 53% | 52.9% routed (4,558 of 8,614 um2; 47.1% placed) | bank-14 (`scripts/report_physical.tcl`) |
| Pack: utilization | 58% | 57.6% routed (3,423 of 5,938 um2; 53.6% placed) | pack-14 |
| Die and outlines | about twice as tall as wide; die area goal at most 105,000 um2 | die 220.536 x 393.39 um (86,757 um2, 1.78), bank 134.028 x 84.24 um, pack 157.032 x 40.5 um | `doc/floorplan.rst` |
| Channels between partitions | at most 12 um, plain | 2.74 um between banks, 5.4 um bank to pack, no rows in them | top-14 floorplan (`scripts/check_floorplan.tcl`) |
| Bank: timing at sign-off | met in every mode and corner | setup +16.2 ps at SS, hold +0.3 ps at FF, both modes; slew and capacitance clean | bank-14 `signoff` |
| Pack: timing at sign-off | met in every mode and corner | setup +15.9 ps at SS, hold +4.5 ps at FF, both modes | pack-14 `signoff` |
| Top: timing | as above | setup -26.5 ps at SS on 28 of 30,015 endpoints (TNS 263 ps, inside the top: `request_mask` into the descriptor line sum); hold met at every corner in both modes; 25 pins over the slew limit, **open** | top-16 `signoff` |
| Bank, pack: routing | no violations | none, after seven (bank) and eight (pack) iterations in 1 h 51 min and 1 h 38 min at seven threads; DRC and LVS pass at sign-off | bank-14, pack-14 |
| Top: routing | no overflow, no violations | no overflow at global routing (926,098 um); no violations after eight iterations (1 h 14 min at 14 threads) and after the ECO's route; DRC (184 of 920 windows) and LVS pass at sign-off | top-16 |
| SLVT share | at most 35% at each level | 0% at every level | bank-14, pack-14 |
| IR drop | at most 3% per rail (top 2%, partitions 1% each) | bank 0.85% VDD, 0.88% VSS; pack 0.25%, 0.27%; top 1.53% VDD, 1.43% VSS | bank-14, pack-14, top-16 `signoff` |
| Scan chains | at most 3,000 flip-flops each | 18 chains of 2,379 at the top, each shifted end to end on the final netlists (SCAN PASS) | top-16, bank-16, pack-16 |
| Flat port slack | non-negative at every port of all four banks | setup at SS: L2 inputs -5.5 ps (u_bank0) and -6.9 ps (u_bank3), one return output of u_bank0 -26.3 ps; hold at FF: four L2 inputs of u_bank0 and u_bank3 -2.3 to -9.4 ps; every other group positive; the script's own check passes; **open** | top-16 (`runs/sixth_pass.rst`) |
| Store throughput | 1 eight-lane store per 2 cycles | 2.000 cycles (workload columns chosen for even banks; worst columns 2.07) | `test=workload` |
| Independent atomics | 4 per cycle | 4.000 | `test=workload` |
| Same-address integer atomics | 1 per cycle | 1.000 | `test=workload` |
| Same-address float atomics | 1 per 3 cycles | 0.333 | `test=workload` |
| Atomic latency, hit | at most 14 cycles | 12 (integer 10, float 12) | `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 29 of 30 and 19 of 20 in control, the two survivors changing no output; pack 30 of 30 and 20 of 20; top passes `signoff`'s mutant check | `signoff`, top-16 |
| Coverage | 90% of lines and branches | bank 100% of lines and branches; pack 100%; top 99.9% of lines and branches | `signoff run --only` |
| CI time | about 20 minutes | 798 s (13 min 18 s) on the CI run of commit 0aa4a3e | `.ci/run` |
| Sign-off verdicts | `SIGNOFF PASS` | bank **SIGNOFF PASS** (bank-16); pack **SIGNOFF PASS** (pack-16); top **SIGNOFF FAIL**, open on slack and electrical | `build/signoff/LEVEL/` |

Open items, each with its figure and cause in `signoff/pending` and the run records:

- **Top setup and slew.** Top-16 misses setup by 26.5 ps at SS on 28 endpoints inside the top and the slew limit
  on 25 pins (`sau:slack`, `sau:electrical`). The top's ECO repaired both on the routed extraction, but it timed
  the nets it changed without parasitics, and legalizing its 86 new cells moved 1,168 others, so 2,464 nets were
  routed again (63 minutes). A second ECO round with estimated wires on the changed nets, and fewer moves, is the
  next step.
- **Rebudget and flat timing.** Flat timing on top-16 misses by 5.5 to 26.3 ps of setup on three bank pins and
  2.3 to 9.4 ps of hold on four L2 inputs (`runs/sixth_pass.rst`). Version 2 of the bank's budgets is to be
  derived from this run, and the bank rebuilt on it; `make handoff` fails until version 2 exists, as it must.
- **One `make signoff`.** Every stage of this pass ran under `make` from an empty build folder, but in three
  commands (the partitions, the top, then `make signoff`), and the top's ECO ran a second time when `make signoff`
  found its script's stamp, taken when `make sau` started, older than the script; that run was stopped. At this
  machine's pace the stages took 5.7 h in all, 1.3 h of it the three sign-off runs and 2.4 h the top's route and
  ECO; the partitions ran side by side, so the wall time from the empty folder to the top's sign-off was about
  5 h (`runs/stage_times.csv`).
- The worst image columns at the common widths run at 2.07 cycles a store, and line writes behind a waiting
  atomic are taken two in five cycles (`doc/protocol_models.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks (benches and mutants at every level, the bank through global placement, the floorplan check and the early sign-off checks) |
| `make sau_bank`, `make sau_pack`, `make sau` | One level through the whole flow to GDS in `build/flow/LEVEL/` (`doc/flow.rst`) |
| `make signoff` | Every level to GDS, `signoff` on each level, then the project's own checks: physical targets, flat timing and the scan shift simulation |
| `make physical`, `make flat-timing`, `make scan-shift`, `make clock-report` | One of the project's own checks; each has a `-catches` target that runs its bad inputs |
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
