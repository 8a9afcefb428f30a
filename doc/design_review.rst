Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it, and two later changes
were reviewed in the same way: the interface between the top and the bank, and the throughput repairs to the bank
queues, the atomic write stage and the table's replays. Each finding below was
shown with a concrete failing case. The table gives the case, its severity, the fix now in the specification, and
the test or run that covers it. Runs of the top-level testbench are named ``test=NAME``, and runs of the bank's
own testbench ``bank:NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A STORE of 5 to an R32 word followed by an IADD of 1 on it. The IADD skips the pack, reaches the bank first
       and returns the old value, and the store then overwrites the sum. The word ends at 5 instead of 6. A FLUSH
       behind a store fails the same way.
     - serious
     - Atomics and FLUSH wait at the crossbar until every older store has left the pack and the merge.
     - ``test=order`` (a store then an atomic or FLUSH behind a full pack)
   * - DR-2
     - An IADD on line A misses and waits for its fill. A STORE to line B on the same index evicts and allocates B,
       and the fill of A lands under B's bytes. A later atomic on B returns A's data.
     - serious
     - The hazard table matches on the line index. FLUSH starts its walk only when the table and pipeline are
       empty. An atomic miss with a dirty victim evicts first.
     - ``test=hazard`` (four surfaces on one index with slow fills), ``bank:hazards``, ``bank:table``
   * - DR-3
     - Two lanes of one XCHG on a word of an absent line. Lane 1 is checked before lane 0's miss is recorded, so
       both send fills, and if lane 1's fill returns first the word ends with lane 0's value.
     - serious
     - Each operation is compared with the older operations ahead of the table insert and the tag write. A
       younger operation behind an older miss waits behind it, and one behind an older allocation takes the new
       tag state by a forward.
     - ``test=order``, ``test=hazard``, ``bank:hazards`` (same-word lanes and same-line misses, fills newest first)
   * - DR-4
     - ``xb_ready`` is registered, so operations still arrive after the 16th entry is taken. The 17th stalls with
       no free entry and blocks the replay that would free one.
     - serious
     - ``xb_ready`` falls while the free entries are no more than the operations that can still arrive, and
       replays have priority at the macro reads.
     - ``test=hazard`` (24 misses, fills held 600 cycles), ``bank:table``, and the bank pipeline model's liveness check (``make model``)
   * - DR-5
     - A FADD at cycle t and an IADD on another word at t+2 reach the return port and the macro write port in the
       same cycle, so one lane is lost and the returns stop.
     - serious
     - A three-bit reservation register marks float completion slots, and an operation whose slot is taken waits.
       An atomic on a word with a float in flight waits for the float result.
     - ``test=order``, ``bank:hazards`` (FADD and IADD at every spacing, on shared and other words)
   * - DR-6
     - Fill 0 is outstanding when ``rst_n`` is asserted. After reset a new miss takes entry 0, the stale fill 0
       returns and is merged into the new line.
     - serious
     - The L2 end of every link is reset with ``rst_n``, as the integration notes require, and a response naming an
       entry that waits for no fill is dropped.
     - ``test=reset``, ``bank:reset``, ``bank:midreset``, and the L2 link model (``make model``)
   * - DR-7
     - With the bank chosen by ``addr[6:5]``, an 8-lane store of one column at a pitch that is a multiple of four
       lines puts all eight lines in one bank and takes 8 cycles.
     - serious
     - The bank is a hash of the address bits above the line offset (see R2-5 for the final hash).
     - ``test=workload`` (columns at a 4 KB pitch) and the model's self-test of the hash table
   * - DR-8
     - Hazard entries that hold whole line writes and two-entry skid buffers on 256-bit paths need about 2,500 um2
       of flip-flops, 74% of the planned bank's free core.
     - serious
     - Entries hold control and operands only, waiting store data sits in a two-entry buffer, wide interfaces use
       credits or one skid entry, and the bank outline is derived from its first synthesis. The bank's crossbar
       input later took a second skid entry with the registered grant (R3 below).
     - The first synthesis of the bank (6,166 flip-flops, 3,200 um2) and its placement at 53.4%, in ``runs/``
   * - DR-9
     - About 1,350 pack pins on a 27 um edge, and 2,320 L2 port registers in a 3 um strip, do not fit.
     - serious
     - The pack's ports are on one long edge facing the crossbar, the pack carries texel data only, and the banks'
       own ``l2_`` registers serve as the top's L2 port registers.
     - ``scripts/check_floorplan.tcl`` in CI (pin sides and layers of every level), and the placement of every level
   * - DR-10
     - Each bank has at least 6,880 flip-flops and the top's own logic at least 9,280, so two chains each exceed
       3,000 flip-flops.
     - minor
     - 18 chains, three a bank, two for the pack and four for the top's own logic, set again from synthesis.
     - Closed for the chains after the clock tree. The scan shift simulation (``tests/scan/``) shifted two
       patterns through all 18 chains of the global-routed top and partitions, and every chain's length (2,301
       to 2,304) matched the flow's count (``runs/scan_shift.rst``). The routed top's netlist is not simulated
       yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Two FADDs back up in a bank's queue with an R32 store to the last FADD's word behind them. The FADD writes
       at edge 11 and the store by edge 10, so the FADD overwrites the store, which was younger.
     - serious
     - A line write to a word with a float atomic in flight, and an eviction of its line, wait for the float
       result, as atomics already did.
     - ``test=order`` (a store behind two backed-up FADD requests), ``bank:hazards`` (a line write behind 16 FADDs), and the bank pipeline model
   * - R2-2
     - Rows 0 and 5 of a 4,096-wide R32 column fall in one bank on one index in consecutive cycles. Row 5 evicts
       row 0's freshly allocated line with the macro's old bytes, and row 0's texel is lost.
     - serious
     - An eviction takes the bytes of every older line write or integer atomic on its line that is not yet in the
       data macros.
     - ``test=order`` (an eviction directly behind a write), ``bank:hazards``, and the bank pipeline model
   * - R2-3
     - The hardened bank has no bank number, so a FLUSH of lines 0x00 and 0x20 (banks 0 and 1, same index and tag)
       cannot rebuild ``addr[6:5]``, and three banks write back to wrong addresses.
     - serious
     - The tag macro keeps ``addr[6:5]`` of each line, and evictions use it.
     - ``test=order`` (lines that differ only in ``a[6:5]``), the link check of every top-level run, ``bank:hazards``
   * - R2-4
     - Fill requests carried no entry number, yet responses must return one in ``rsp_id``.
     - serious
     - A fill request carries its entry in ``l2_B_req_data[3:0]``, which the L2 returns in ``l2_B_rsp_id``.
     - Every run of both testbenches (the L2 models return ``l2_B_req_data[3:0]``), ``test=hazard`` (fills newest first)
   * - R2-5
     - With the bank chosen by the exclusive-or of the 2-bit fields of ``addr[20:5]``, every row of a column of a
       1,920-wide R32 image falls in bank 0.
     - serious
     - A new exclusive-or hash, chosen by search over columns at common widths and power-of-two pitches.
     - ``test=workload`` (columns at 1,280 to 3,840 texels) and the model's self-test of the hash table. Still open in part: no hash spreads every column evenly, and the worst columns need 2.07 cycles a store.
   * - R2-6
     - About 3,060 north-south wires must pass below the crossbar band in a 25 um spine that has about 1,600
       tracks.
     - serious
     - The crossbar band lies between ``u_bank1`` and ``u_bank2``, the request and return pins sit beside it,
       the pack's ports reach it on M7 over the upper banks, and the spine is widened.
     - ``doc/floorplan.rst`` and ``scripts/check_floorplan.tcl``. With the spine widened to 81.108 um, the top's global route (run top-11) ended with no overflow, against 12,813
overflows at 50 um (run top-9); the detailed route of run top-11 is the test that remains, and ``runs/third_pass.rst`` gives its result.

Review of the bank's registered grant
-------------------------------------

The change made the bank's ``xb_ready`` a registered grant for the next cycle, which the top samples in a
register of its own, gave the bank two skid entries, and gave every bank output a register of its own (see the
interface document, section "Partition ports"). The reviewer got the requirements, the specification and the
change, ran both testbenches with probes for overflow of the input stage, the store slots and the table and
for any edge at which the top's pop and the bank's accept differ, and synthesized the bank. No case lost or
corrupted data, deadlocked or missed a throughput figure. The faults found were in the build and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Bank synthesis stops in the step that keeps the twin registers apart: ``proc`` there is Tcl's own
       command, not the synthesis pass.
     - serious
     - The step calls ``yosys proc``.
     - Synthesis of the bank in CI (``make ci-flow``)
   * - R3-2
     - With that fixed, the twin registers are not found, because synthesis reads the bank flattened into one
       module, so the cells are named by instance path.
     - serious
     - ``kept_registers`` names each register by its flattened path (``u_input.xb_ready``), and synthesis stops
       if a name matches no register.
     - Synthesis of the bank in CI. On the synthesized bank each of the 359 output registers drives only its
       pin's inverter.
   * - R3-3
     - The skid entries, declared as unpacked arrays written under two gated clocks, are inferred as memories
       that synthesis leaves unmapped, and its final check fails.
     - serious
     - The skid entries are packed arrays.
     - Synthesis of the bank in CI
   * - R3-4
     - The ``xb_ready`` row of the port budgets, version 1, still counts the top's queue and collector logic
       (500 ps), although the top now registers the ready, and the path from that register into the queue has no
       stated budget.
     - minor
     - The floorplan document says that version 1 keeps the larger budget and version 2 takes the top's share
       from flat timing, and that the path from the register lies wholly in the top and is timed there.
     - Flat timing on the version 2 budgets (not yet run on this change)
   * - R3-5
     - A bank stalled by slow misses while column stores keep arriving lowers ``xb_ready`` with operations on
       their way. Worked through by the reviewer without a failure; kept as a directed test.
     - case
     - None needed.
     - ``bank:table`` (28 arrivals after ``xb_ready`` fell), ``test=skid``
   * - R3-6
     - A reset in mid-traffic with ``xb_ready`` low and operations in the skid entries or on their way, and an
       access in the first cycle after it. Worked through without a failure; kept as directed tests.
     - case
     - None needed.
     - ``bank:reset`` and ``bank:midreset`` (resets timed on the port), ``test=skid`` (24 resets, each followed by
       a request in the first cycle after it)
   * - R3-7
     - A direct path from a bank's output register into the top's copy of ``xb_ready``, with no logic between,
       may miss hold at FF, as the return data into the collector did in run top-13.
     - risk
     - Hold repair after the tree and after global routing at the top.
     - Sign-off of the rebuilt top (not yet run)

Review of the throughput repairs
--------------------------------

The change deepened the top's bank queues from 10 to 16 entries, made every atomic write its word from the last
float stage with an operand forward from three sources, and let an atomic table entry replay in the cycle after
the entry ahead of it issues (see the specification, sections "Bank queues", "Atomic units" and "Hazards"). Both
testbenches were run on the change and passed every run. The bank testbench was also run from 60 further random
seeds in a variant that puts every operation on two indices and two words, eight of them with counters bound into
the table and the execute stage. The queue-depth derivation was recomputed with a cycle model of the issue stage, the pack
and the queues, which gives 271 cycles for the 2,560-texel column at ``x`` 1,536 with 10 entries, as the rates run
measured before the change. No case lost or corrupted data, deadlocked or missed a throughput figure. The faults
found are in a testbench check and in the floorplan document, and the timing of the larger queues is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The bank testbench's ``test=vectors`` is run where ``tests/cases/bank/atomics.hex`` cannot be read (from
       another directory, or with the file missing or empty). The bench prints ``ERROR cycle 0: no vectors read``
       and ``0 reference results checked``, and then ``BENCH PASS``, because the error count is set to zero after
       the file is read. Shown in simulation.
     - minor
     - The counters are cleared before the file is read, so the error stands and every run fails without it.
     - ``bank:vectors`` run from a folder without the file (``BENCH FAIL``)
   * - R4-2
     - The floorplan document, section "Scan", still gives the top 13,452 flip-flops and chains of 2,304. With the
       4,030 flip-flops of the deeper queues and about 54 more in each bank, the 18 chains hold about 45,700
       flip-flops, or about 2,540 a chain. The flow sizes each top segment from the counts at placement, so every
       chain stays below 3,000, but the table no longer matches the design.
     - minor
     - proposed: take the counts and the chain table again from the next top synthesis and placement.
     - ``scripts/check_floorplan.tcl`` (chain limit) on the next placed top
   * - R4-3
     - Timing of the deeper queues. The refill select of the head register grows from a 9-way to a 15-way
       one-hot select of 166 bits, behind the top's copy of ``xb_ready`` through the pop, and each insert port now
       loads five body entries instead of three, behind the pack's outputs and the merge. No timing has been run
       on the changed top or bank, so no slack can be given for the queue paths, the pack's ``pk_out_*`` budget or
       the bank's longer decision path (the table's early release now follows ``pick_issue``).
     - risk
     - proposed: synthesize and place the top and the bank on this RTL and time them before the next rebudget.
     - none yet
   * - R4-4
     - Queue depth. The surplus table of the specification, section "Bank queues", was recomputed for every
       line-aligned R32 column at the four widths, and agrees. The cycle model needs 14 entries for the column at
       ``x`` 1,536 of 2,560 texels (13 give 257 cycles and 14 give 256). With 16 entries no column whose surplus is
       11 or less loses a cycle, and only columns at 3,840 texels exceed their most loaded bank (264 cycles against
       262), as the specification states.
     - case
     - None needed.
     - ``test=rates`` (every checked column within its limit, 2.000 to 2.070 cycles a store)
   * - R4-5
     - Same-word atomics on every forward source. Word 5 of a resident line takes IADD, IADD, FADD and XOR with
       gaps of 0 to 3 cycles between them, then a line write or an IADD on another line of its index (an eviction),
       then IADD again, in 32 rounds. The operand came from the ALU result register 16 times, from the integer
       result in the second float stage 16 times and from the float result register 43 times, and every returned
       value, eviction and the final L2 were right. An integer in execute while a result leaves the last float
       stage returns two cycles later from that stage, so the return port takes one result a cycle, and a line
       write waits until every atomic on its index has left the last float stage, so the write port never takes
       two writes.
     - case
     - None needed.
     - ``bank:hazards``, ``bank:streams`` (30 late integer returns), ``test=rates`` (one same-word integer a
       cycle, one float in three, latency 12). The 32 rounds were a throwaway run and are not committed.
   * - R4-6
     - Early replay. Entry A is an atomic replay that misses again and is rearmed, and B behind it, released by
       A's issue, issues later and is sent back to wait. In the narrowed random runs B was sent back in the same
       cycle as A's fill was picked, up to 5 times a run. B is then ready at once and issues behind the fill
       merge, and the check at its decision still stops it until A has retired. Every run passed.
     - case
     - None needed.
     - none yet in the committed runs, which never reach the same-cycle case
   * - R4-7
     - Line writes to other indices behind an atomic that waits 300 cycles for its fill. 40 line writes were
       accepted in 97 cycles, two in every five, as the integration notes state.
     - case
     - None needed.
     - none yet (a throwaway run of the bank testbench, not committed)
