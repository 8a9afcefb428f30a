# Gouveia-SAU

Gouveia-SAU is the typed image store and atomic unit of one GPU shader cluster. It takes eight-lane requests on its
west edge, converts store texels to the surface's format in a pack partition, merges them into 32-byte line
writes to four cached bank partitions, executes R32 integer and float atomics in the banks, and returns the prior
values in request order. Each bank fills and evicts over its own 256-bit L2 link on the east edge. The design is
SystemVerilog, built in ASAP7 for 850 MHz with an own Tcl flow on OpenROAD and Yosys.

![Placed top level](runs/sau_place.png)

The picture is the top level after placement, with `u_pack` in the north band beside the keep-out, the four
banks in the east column and the crossbar band between `u_bank1` and `u_bank2`.

## Status

The design is **not signed off**. Every level is synthesized at full size and placed on its floorplan. Clock
trees, routing, GDS and the full `signoff` runs are the next stage of work. RTL is not frozen.

The table holds the specification's targets against what has been measured so far. Figures come from the runs
named in `runs/runs.csv` and `runs/top_placement.rst`, on RTL and flow as of the commit that moved the pack's pins above
the spine (runs bank-6, pack-6 and top-7). Every timing figure is at SS
with 5% derates, 35 ps uncertainty and an ideal clock, and rests on the register files' typical-only timing
view, so it is an estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C | constraints at 1,176 ps in `func`, 10 ns in `shift` | `constraints/` |
| Bank: cells (first synthesis) | 19,000 estimate, 57,000 cap | 21,428 cells, 6,484 flip-flops, 5 macros | `signoff --only size` |
| Pack: cells (first synthesis), `LANES` | 22,000 estimate at 4 lanes, 66,000 cap | 27,758 cells at `LANES` = 4 (34,897 at 5, 41,575 at 6) | `signoff --only size` |
| Top's own logic: cells | 13,000 estimate, 39,000 cap | 41,341 cells (46,600 with buffers) | `signoff --only size`, **open** |
| Bank: outline, utilization | 53% | 134.028 x 73.17 um, 55.2% | `runs/runs.csv` bank-6 |
| Pack: outline, utilization | 58% | 57.7% | `runs/runs.csv` pack-6 |
| Die | about twice as tall as wide | 189.432 x 403.38 um | `doc/floorplan.rst` |
| Bank: placed WNS / TNS | WNS no worse than about -60 ps | -2.4 / -3.9 ps (-54.6 ps with global-route parasitics) | bank-6 |
| Pack: placed WNS / TNS | as above | +47.2 / 0 ps (-0.9 ps with global-route parasitics) | pack-6 |
| Top: placed WNS / TNS | as above | 0 / 0 ps, but -289 ps and 1,467 overflows at global route | top-7, **open** |
| Scan chains | at most 3,000 flip-flops each | 18 chains of 2,301 to 2,304 | `build/flow/sau/scan_chains.txt` |
| Store throughput | 1 eight-lane store per 2 cycles | 2.000 cycles (workload columns chosen for even banks; worst columns 2.07) | `test=workload` |
| Independent atomics | 4 per cycle | 4.000 | `test=workload` |
| Same-address integer atomics | 1 per cycle | 1.000 | `test=workload` |
| Same-address float atomics | 1 per 3 cycles | 0.333 | `test=workload` |
| Atomic latency, hit | at most 14 cycles | 12 (integer 10, float 12) | `test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30/30, 20/20; bank 30/30, 20/20; pack 30/30, 19/20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | top 99.9% / 99.9%, bank and pack 100% | `signoff --only coverage` |
| SLVT share, IR drop, flat port slack, hold at FF | see the specification | not measured yet | next stage |

Open items: the top's own logic is over its size cap (`signoff/pending`), the top's global route still overflows
and misses timing on a few long wires (no repair after global routing yet), the pack's pins sit on the first
80 um of its south edge above the spine rather than above the banks as first planned (`runs/top_placement.rst`), the worst image columns at the common widths run at 2.07 cycles
a store, clock trees, routing, GDS, partition views per corner, flat timing and the whole `signoff` runs are not
done, and the scan shift simulation through the 18 chains is not written.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks (benches and mutants at every level, the bank through global placement, the floorplan check and the early sign-off checks) |
| `make sau_bank`, `make sau_pack`, `make sau` | Synthesis, floorplan, power grid and placement of one level into `build/flow/LEVEL/` |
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
| `doc/integration.rst` | What the cluster must do around the unit |
| `doc/verification.rst` | The reference model, the top testbench and its runs |
| `doc/protocol_models.rst` | The Murphi models of the L2 link and the bank pipeline |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `runs/` | Run records, the run table `runs/runs.csv` and layout pictures |
