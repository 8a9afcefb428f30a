Protocol models
===============

The bank's ordering and replay rules are model-checked before the bank RTL is written. Two Murphi models in
``model/murphi/`` cover them: ``l2_link.m`` holds the messages of one bank's L2 link, and ``bank_pipeline.m``
holds the bank pipeline cycle by cycle with its hazard table, forwards and write-slot reservation. Both are checked
with Rumur, the Debian package ``rumur``.

You run them with ``make model``, which calls ``model/murphi/run.sh`` and needs ``rumur`` installed
(``apt-get install rumur``). The script generates each verifier, compiles it with ``cc -O2 -mcx16``, runs it with
two threads, and then checks each model once more with each of its design choices turned off, one at a time. A
model passes when its verifier finds no error and every ``cover`` in it is reached. A design choice passes when the
model without it fails. The script fails if ``rumur`` is missing, and it ends with a line such as
``model: 21 passed, 0 failed``. The pipeline model is also checked with a four-entry table, without the liveness
proof. The sed script ``tests/cases/murphi_second_skid_lost.sed`` makes a copy of the model that loses the second
skid entry when the input register shifts. That copy passes with three entries and fails with four (a read of an
undefined input entry), which is why the four-entry run is kept. Logs, generated C and the variants are left in
``build/murphi/``. The whole run takes about eleven minutes, most of it in compiling the variants and in the one
variant that needs the full liveness proof, so it is not part of CI.

Results
-------

The figures are from one run of ``make model`` on two threads of the project's machine, with the pipeline model
in which every atomic writes from F3.

=================== ========================= ========== ============ =========
Model               Size                      States     Rules fired  Time (s)
=================== ========================= ========== ============ =========
``l2_link``         3 lines, 2 entries,       2,705,288  9,800,395    59
                    5 operations, 1 reset
``bank_pipeline``   2 lines on one index,     3,003,482  5,898,070    139
                    3 entries, 5 operations
``bank_pipeline``   As above with 4 entries,  7,325,290  13,918,932   98
                    no liveness proof
=================== ========================= ========== ============ =========

Of the variants with one design choice turned off, all but one fail within 3 s. The variant without the age check
fails only in the liveness proof, after 170 s.

Each model checks its invariants and assertions in every reachable state and proves the liveness property that
every operation completes (from every state a state is reachable in which all operations have finished and the
link is empty). This covers deadlock and livelock on the assumption that the L2 always answers in the end.

The L2 link model
-----------------

The bank is reduced to its tag state and hazard entries, and each operation of the bank is one step. Three lines
are modelled: two on one index and one on another, each with two byte groups holding one-bit values. Each line
has its own ``addr[6:5]``, as the bank hash gives different values to lines of one bank.

=================== ==============================================================================
Part                Behaviour in the model
=================== ==============================================================================
Line write          Hits, or evicts a dirty victim and allocates the line not full, without a fill
Atomic              Executes on a valid byte (flips it), or evicts, allocates and sends a fill
                    request with its entry number in bits 3:0 of the data
Fill response       Any order. Merged under the dirty bytes, marks the line full and executes
                    the atomic
FLUSH               Waits for an empty table, walks both indices, evicts dirty lines, clears valid
                    bits, and responds when the bank's request queue is empty
Reset               Resets the bank and the L2 end of the link together, then walks the indices
                    with ``l2_rsp_ready`` low
L2                  Takes requests from a two-entry bank queue into a two-entry queue and handles
                    them in order
=================== ==============================================================================

An operation on an index with an outstanding fill is not taken until the fill has been merged, which stands for
the hazard table's wait behind the miss. The model reports an error for any message that the receiving state does
not expect: a fill response for an entry that is not waiting, for another line, or for a line no longer allocated
at its index, a fill request whose ``rsp_id`` is already in flight, an eviction with an empty mask, and an address
that names no line of the bank. It checks data by a reference copy of every byte in arrival order: every byte that
a fill delivers, every atomic's prior value, every clean byte of a full line against the L2, and at each FLUSH
response every line in the L2.

The bank pipeline model
-----------------------

The model steps one clock cycle per rule. In each cycle the crossbar may present one operation if ``xb_ready`` was
high in the cycle before, and the bank must take it, whatever it is. The L2 may deliver one answered fill into the
response register. Two lines share the one index that is modelled, each line has two words, and data values are
arrival numbers, so that every stale or lost word shows.

========== ================ ===============================================================================
Cycle      Stage            Work
========== ================ ===============================================================================
n          crossbar         The operation is presented under the grant (``xb_ready`` high in n-1) and
                            accepted at the edge
n+1        read select      Input register (or skid entry), replay or fill merge selected, waits checked,
                            tag and data macros read at the edge
n+2        TC               Tag compare with forwarded tag state, word select with forwarded data, hazard
                            decision
n+3        EX               Operand register and ALU. Table insert, table free, tag write, eviction and
                            fill request at the edge
n+4        WB               ALU result register and return port, data write of a line write or fill merge at
                            the edge
n+4 to n+6 F1, F2, F3       Float unit, which every atomic passes. F3 is the result register and drives the
                            data write, and the return port for a FADD and for an IADD that returns late
========== ================ ===============================================================================

The model holds the ``xb_ready`` register and its grant, the input register with its two skid entries, the stages
above, a last-write register, the three-bit reservation register, the tag and data macros, a three-entry hazard
table with two store-data slots, the response register and the L2. The crossbar sends line writes of one or both
words, IADD and FADD, five operations in all. A macro read in the cycle of a write to the same address returns the
old word, and the forwards below override it in every such case, so the macro's own behaviour there does not
matter.

It checks that every atomic returns the value left by the operation before it in arrival order, that every word
ends with the value of the last operation in arrival order (in the bank or, where the bank no longer holds it, in
the L2), that an eviction carries a valid address of this bank, that a fill merge finds its own line allocated,
that two results never meet at the return port and two writes never meet at the write port, that the input
registers, the hazard table and the store-data buffer never overflow, and that the reservation register matches
the float unit. Covers confirm that the model reaches each case the rules are for: two new operations back to
back, a full table, a line write held by a float, a line write held by the reservation, an IADD that returns from
F3, a replay issued directly behind an older replay, each forward path carrying a value that differs from the
macro's, an arrival after ``xb_ready`` has fallen, line writes in flight while none of them can wait, and (in the
run with four entries) the input register and both skid entries full.

Rules for the RTL
-----------------

The design fixes the stages, the table, the forwards and the waits, but not the cycle at which each applies. The
models use the rules below. An RTL with another stage split, for example one that holds an operation in the
tag-compare stage and reads the macros again each cycle, must keep what the rules serve: a decision sees the tag
and table effect of every older operation, a replay never waits behind a younger operation, every write to a
word lands after the older writes to it, an eviction carries every older write to its victim, and no two results
share a cycle at the return port or the write port.

#. Nothing stalls after the macro read. Every wait (a reservation slot, an atomic in flight) is taken at the read
   select before the read, and a hazard wait sends the operation into the table from EX.
#. The table insert, the table free and the tag-macro write land at the end of EX. The data write of a line
   write or fill merge lands at the end of WB, and an atomic result at the end of F3.
#. The hazard decision is made in TC, against the table as it stands in that cycle and against the operation in
   EX. If the table compare is registered at the read edge instead, the operation in WB must be compared as well.
#. The compare with the operation in EX applies only when that operation is older. A new operation in TC always
   compares, since it is younger than everything in the table. A replay in TC compares only with an older replay
   in EX, and never waits behind a new operation. The table keeps the arrival order of its entries for this and
   for replaying one index in order.
#. Only the oldest entry of an index that is not in flight may replay, and an entry that waits for a fill only
   after its merge. A younger entry may issue directly behind an older replay. A replay keeps its entry until it
   leaves EX as a hit, and returns to its own entry if it must wait again, so its ``rsp_id`` is kept. The RTL,
   which decides in the stage after the read, lets an atomic entry issue in the cycle after the entry ahead of
   it issues, and sends it back to its entry if that entry has not retired by its decision. A line write issues
   only after the entry ahead has retired, because its store-data slot is released when it issues.
#. The read select takes the fill merge, then the replay, then the input register, choosing the first that may
   issue in the cycle.
#. Reservation bit 2 marks an atomic in EX that executes, bit 1 an atomic in F1 and bit 0 an atomic in F2. The
   read select holds a line write or fill merge while bit 2 is set, because its WB cycle would be the atomic's F3
   cycle. An IADD returns from WB, or from F3 when F2 holds a result that returns from F3 in the next cycle, so
   the return port takes one result a cycle.
#. The read select holds an operation while an older atomic is in TC, or executing in EX, on the same word or on
   another line of the same index (which the operation may evict). From F1 on, the forwards below deliver the
   result in time. An older IADD on the same word holds only a line write or fill merge, because its result
   reaches a younger atomic from WB or F2. This is the least wait that keeps same-word integer atomics at one a
   cycle and same-word floats at one per three cycles.
#. Data forwards match on the macro address (index and word), and the tag compare decides whether they belong to
   the operation's line. The word select in TC takes the last-write register (the word written at the edge of
   the operation's own read), a line write or fill merge in WB, and F3. The EX operand takes F3, an IADD in F2 and
   WB, the newest last. The eviction data takes the same three in TC and WB and F3 again in EX, for every dirty
   word of the victim. The tag state in TC takes the op in EX and
   the tag write that landed at the edge of the read.
#. ``xb_ready`` is a grant for the next cycle. An operation arrives at the edge that ends a cycle after one in
   which ``xb_ready`` was high, and the bank must take it. ``xb_ready`` for the next cycle is high only when,
   after the edge, the free entries are more than the new operations in the input register, skid entries, TC
   and EX plus the arrival that the current ``xb_ready`` still allows, and the input register and skid entries
   hold at most two operations together with that arrival. The free store-data slots must be more than the line
   writes among those operations plus that arrival. The operation that arrived at the edge is counted by its
   kind, and the allowed arrival as a line write. The input needs two skid entries, because when the input
   register is held the bank has already granted two more arrivals.
#. A line write waits only behind a table entry, so the slots are checked only while the table holds an entry
   or an atomic is in TC, EX or the input registers. The atomic that arrived at the edge is not counted, as in the
   RTL, whose count is taken before the edge. This leaves at most two granted line writes unchecked behind that
   atomic, and an empty table has both slots free.
#. One miss sends an eviction and then a fill. Because nothing stalls after the read, the L2 request queue must
   have room for both when the miss reaches EX, so the read select holds an operation that can miss until the
   queue has two free places for it and for each operation ahead of it in TC and EX. This rule is not checked
   cycle by cycle, since the pipeline model lets the L2 accept every request at once. The link model sends a
   miss only when its two-entry bank queue has room for both requests.
#. A fill response whose ``rsp_id`` names an entry that is not waiting is dropped, as specified. With the L2 end
   of the link reset by ``rst_n`` this never happens, so the testbench treats it as an error.

Counterexamples
---------------

Each row is a design choice that the run script turns off. The model without it fails as shown, and the trace
becomes a directed test for the bank testbench. Lines X (byte address 0x0000_0000) and Y (0x0000_4060) lie in
bank 0 at index 0 with tags 0 and 1, and W0 and W1 are their first two words. Cycle t is the cycle in which an
operation is presented to the bank.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Choice turned off
     - Failure found
     - Directed test
   * - Line write waits for an atomic on its word
     - The IADD result from F3 overwrites the younger line write, and the next IADD returns the older value
     - STORE X at t, IADD Y.W0 at t+1 on an absent Y, fill delivered at t+5, STORE Y.W0 at t+7, IADD Y.W0 at
       t+10
   * - Eviction waits for an atomic on the victim
     - The eviction leaves before the IADD result, and the L2 loses it
     - STORE X.W0 at t, t+1 and t+4, IADD X.W0 at t+5, STORE Y.W0 at t+6, then FLUSH
   * - Eviction takes forwarded data
     - The eviction carries the macro's old word under the new dirty mask
     - IADD Y.W1 or STORE Y.W0 at t, STORE X.W0 at t+1, then FLUSH
   * - Miss-window compare with EX
     - A line write passes the miss ahead of it, and the IADD returns the stored value
     - IADD X.W0 at t on an absent X, STORE X.W0 at t+1, fill one cycle after its request
   * - Age check in the miss-window compare
     - Two entries on one index send each other back into the table forever (livelock)
     - STORE X (both words) at 0, IADD Y.W0 at 1, FADD X.W0 at 3, fills one cycle after their requests, IADD X.W1 at 13 and IADD Y.W0 at 14
   * - Tag-state forward
     - A replay behind its fill merge misses again and a second fill is sent
     - IADD Y.W1 at t on an absent Y, STORE Y at t+1, fill one cycle after its request
   * - Last-write register
     - A read at the edge of a write gets the old word
     - IADD Y.W1 at t, STORE X.W0 at t+2 or t+3, and IADD X.W0 at t and t+3
   * - ``xb_ready`` counts operations in flight
     - The table overflows
     - One miss with a slow fill, then 20 atomics on X and Y back to back
   * - ``xb_ready`` counts the granted arrival
     - The operation granted in the cycle before ``xb_ready`` falls finds the table full
     - IADD X.W0 at t on an absent X with its fill held, STORE X.W0 at t+1, t+2 and t+3. With 16 entries, go on
       with IADD X.W1 under every grant until ``xb_ready`` falls
   * - Reservation register
     - A line write and an atomic result meet at the write port
     - IADD X.W0 at t on an absent X, fill delivered at t+4, IADD X.W1 at t+7, STORE X.W0 at t+8
   * - Late return of an integer atomic
     - An integer and a float result meet at the return port
     - IADD X.W0 at t and IADD Y.W0 at t+1 on absent lines, fills delivered at t+4 and t+13, FADD Y.W0 at t+15,
       IADD Y.W1 at t+18
   * - Table match on the index
     - Y takes the index while X's fill is out, and the fill lands on Y
     - IADD X.W0 with a slow fill, IADD Y.W0 five cycles later
   * - ``addr[6:5]`` kept in the tag macro
     - The eviction of Y goes to 0x0000_4000
     - STORE Y.W0, STORE X.W0, and STORE Y.W0, FLUSH
   * - L2 end reset by ``rst_n``
     - An old fill answers an entry after the reset
     - IADD X miss, reset with the response held, IADD Y in the first cycle after the reset
   * - FLUSH waits for the table
     - The walk invalidates a line whose fill is out
     - IADD X.W0 with a slow fill, then FLUSH
   * - L2 handles a link in order
     - A fill overtakes the eviction of its own line and returns old bytes
     - STORE Y, IADD X.W0 (evicts Y), IADD Y.W0 (evicts X, fills Y)

Without the reset of the L2 end, dropping a response for an entry that is not waiting is not enough. The link
model also finds an old response that reaches an entry which a new fill has taken after the reset, and merges
the other line's data.

Throughput of the store-data buffer
-----------------------------------

While no line write can wait (the table is empty and no atomic is ahead), the slots are not checked, and a stream
of line writes is limited only by the table count and the input registers. Both allow one operation a cycle in
the RTL's 16-entry table. In the model the three-entry table itself limits new operations to two back to back.

Behind an atomic the rule is safe, but with two store-data slots it cuts the rate of line writes to two in every
five cycles. The slots must be more than the line writes ahead of the table insert plus the arrival still
granted. ``xb_ready`` is therefore high for two cycles, two line writes arrive in the two cycles after, and
``xb_ready`` stays low until one of them has left EX and the grant has lapsed. The old handshake, which took the
operation in the cycle of ``xb_ready``, allowed two in every four cycles. Worked by hand, the RTL's count, which
is taken from the registers before the edge with one stage fewer ahead of the table insert, gives the same two in
every five. These rates follow from the rule and were not measured, since the models check only that the rule is
safe.

A column store behind an atomic at one line write a cycle would need five slots (864 more flip-flops), or a line
write that may wait would have to be held at the read select while no slot is free (replays have priority there,
so the table still drains). Atomics are not counted against the slots, because a stream of same-word integer
atomics would then be cut in the same way.

What the models leave out
-------------------------

The pipeline model has one index, two lines and two words, a three-entry table and five operations. Operations on
other indices, which may pass a waiting miss, are not in it, nor are byte masks inside a word, the integer
operations other than IADD, CMPXCHG's compare, FMIN and FMAX (they take the paths of IADD and FADD), CONFIG, FLUSH
and reset. Its L2 accepts every request at once (``l2_req_ready`` always high) and answers each fill after any
delay, and the return port never stalls. The timing of the rules above is checked only as far as these sizes reach:
a 16-entry table, and sequences longer than five operations, are not. With three entries the rule for ``xb_ready``
lets at most two new operations follow each other directly, so longer back-to-back runs come only from replays. The
table count also keeps the input at two operations, so the second skid entry is reached only in the run with four
entries. That run checks every invariant, assertion and cover but not the liveness property, whose proof takes past
five minutes at that size. A one-off run of this model with ``NENTRY`` set to 4 and the liveness property kept, on
two threads, also found no error (5,903,176 states in 519 s). It is not part of ``make model``.

The model counts for ``xb_ready`` from its state after the edge and on its own stages, where the RTL counts from
its registers before the edge, with the arrival at that edge added. The crossbar of the model may send any
operation or none under a grant, so the top's queue is not modelled, nor is the drop of an operation that is
transferred at the first edge of a reset.

The link model takes each bank operation as one step, so it holds no pipeline timing. It has two entries, two
two-entry queues, one-bit data in two byte groups, five operations and one reset. It models one link, and the
links of the four banks are independent. At a reset its L2 applies the evictions that it has already accepted
and drops its fill requests and responses.

Neither model covers the pack, the crossbar, the return collector or the descriptor table, and neither checks
throughput or latency.
