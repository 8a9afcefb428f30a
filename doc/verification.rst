Verification
============

The unit is verified at the top level by a self-checking testbench, ``tb/sau_tb.sv``, that drives the request
port, plays the four L2 links, and compares every response and the final L2 contents with a reference model
written in Python from the specification and the interface document. The model runs ahead of the simulation.
It turns each directed or random run into a stimulus file and the results that the unit must give, and the
testbench reads both with ``$readmemh``. The bank's own testbench is described under Bank testbench below. The
pack has a unit testbench as well, which this document does not cover.

Reference model
---------------

The model in ``model/`` works at the level of requests. It keeps the descriptor table, a byte memory that stands
for the L2, and the residency of lines in the four direct-mapped banks. A request is applied in request order
and its lanes in lane order, so the model gives the single outcome that the ordering table of the interface
document demands wherever two requests meet on one word.

=================== ==================================================================================
Module              Contents
=================== ==================================================================================
``binary32.py``     Exact values of binary32 words as fractions, rounding to a binary grid, ties to even
``convert.py``      The conversions of every texel format, and the packed texel bytes
``atomics.py``      The 13 atomic operations, FADD, FMIN and FMAX included
``unit.py``         Descriptors, bounds, byte addresses, the bank hash, the L2 memory and the unit itself
``stimulus.py``     The stimulus and expected-result records that the testbench reads
``cases.py``        The runs, directed and random
``generate.py``     Writes every run's files into ``tests/cases/``
``test_model.py``   Self-tests with known values
=================== ==================================================================================

Every conversion and every float operation is computed on the exact rational value and rounded once. The sRGB
code boundary ``k + 1/2`` lies at ``x = r^(12/5)`` in the power segment, with ``r`` rational, so the model
compares ``x^5`` with ``r^12`` and never approximates the transfer function. It searches the binary32 word just
above each of the 255 boundaries once, and converts by bisection over those words.

Run the self-tests from the repository root::

    python3 -m unittest model.test_model

They hold hand-typed values of every conversion (ties, denormals, overflow, NaN and infinities), FADD, FMIN
and FMAX special cases, the integer operations, descriptor fields, bounds and address wrap, lane order, and
every figure of the bank-hash table in the specification's Bank selection section. The sRGB boundaries are
checked against an independent evaluation of ``255*s(x)`` in 60-digit decimal arithmetic on both sides of all
255 boundaries and at 300 random inputs. FADD was also compared once with NumPy's binary32 addition on 200,000
random pairs, and the RGBA16_FLOAT conversion with NumPy's binary16 conversion on 100,000 words, with no
difference. NumPy is not needed by the project, so these two comparisons are not part of the self-tests.

The L2 before any write holds a known function of the address, which the model and the testbench share. The
word at byte address ``a`` is::

    w = a * 32'h9E3779B1;  w ^= w >> 16;  w *= 32'h85EBCA6B;  w ^= w >> 13

Stimulus files
--------------

Regenerate the files after any change to the model::

    python3 -m model.generate

Each run has a folder ``tests/cases/NAME/`` with three files, whose first line names the generator. Lines are
fixed-width hexadecimal words.

================ ====== ===========================================================================
File             Bits   Contents
================ ====== ===========================================================================
``requests.hex`` 1,340  Control word (kind, flags, argument), then ``req_op``, ``req_mask``,
                        ``req_desc``, ``req_tag``, ``req_addr`` and ``req_data`` as on the port
``returns.hex``  320    Kind, ``ret_tag``, ``ret_mask``, the expected L2 digest for a FLUSH, ``ret_data``
``memory.hex``   288    Every line that differs from the initial contents after the final FLUSH
================ ====== ===========================================================================

Besides requests, ``requests.hex`` holds events that the testbench applies in order: a reset (after the unit
is idle, or while fills are outstanding), a wait until the unit is idle, a stall of the return port or of some
L2 links for a number of cycles, a hold of every fill response, new settings for the drivers, and a check of a
finished measurement window. A check carries its limit in thousandths and its label as text in the
``req_data`` field. Inactive
lanes carry random addresses and data. Every run ends with a FLUSH.

Testbench
---------

The testbench instantiates ``sau`` as ``dut``, samples and drives every port at the falling edge of ``clk``,
and decides at each falling edge which transfers the next rising edge makes. It ignores a falling edge at time
0, which appears when a gate-level run gives ``clk`` a random initial value of 1: a cycle there judged the
outputs of registers that no edge had reset yet, and failed every gate-level run of the top. It uses no DPI, writes no file
and reaches nothing inside ``dut``. Its drivers are set by the run.

* Requests are presented with random gaps, or in the cycle after the previous acceptance when the stimulus
  asks for it. Between requests the payload is random.
* ``ret_ready`` is random, with stalls of a set length on request.
* Each L2 link accepts requests with a random ``l2_B_req_ready``. It handles its requests in acceptance order:
  an eviction is written into the memory at once, and a fill reads the line at once and answers after a random
  latency, in any order among the link's ready fills (or newest first). The response carries the entry from
  bits 3:0 of the fill request.
* A reset returns the L2 memory to its initial contents and drops every outstanding fill, as the L2 end of a
  link is reset with ``rst_n``. Resets last 3 to 20 cycles. While ``rst_n`` is low, requests and fill responses
  are driven at random, and no transfer is counted.

The testbench fails a run on any of these checks. The run prints ``BENCH PASS`` as its last line only when no
check failed.

====================================== ==========================================================================
Check                                  Rule
====================================== ==========================================================================
Responses                              ``ret_tag``, ``ret_mask`` and every lane of ``ret_data`` equal the
                                       model's, in request order, and no response comes without a request
L2 at each FLUSH response              A digest of every line that differs from the initial contents equals the
                                       model's when the FLUSH response transfers
Final memory                           After the last FLUSH, every line equals the model's, and for 64 cycles
                                       no port shows a request or response
Link of each L2 request                The line's bank by the hash is the link's number
Fill requests                          Zero mask, an entry that has no fill outstanding on the link, and no
                                       fill outstanding on the same index of the link
Evictions                              A mask that is not zero
Valid and payload held                 ``ret_valid``, ``l2_B_req_valid`` and their payloads stay until taken
Reset                                  ``req_ready`` and ``ret_valid`` are low after every edge with ``rst_n``
                                       low, ``l2_B_req_valid`` and ``l2_B_rsp_ready`` after the third
Reset walk                             ``req_ready`` and every ``l2_B_rsp_ready`` are low for 127 edges after
                                       ``rst_n`` is first sampled high, and ``req_ready`` is high by the 140th
FLUSH                                  ``req_ready`` is low from the FLUSH's acceptance until its response has
                                       transferred
Watchdog                               A transfer on some port at least every 4,000 to 8,000 cycles (set by the
                                       run), and a fill outstanding when a mid-traffic reset is due
Acceptance deadline                    A request whose stimulus entry carries a deadline is accepted within that
                                       many cycles of being presented
Throughput limits                      In a run that sets the limits knob, every figure of the specification's
                                       Throughput section meets its limit
Window checks                          The figure of each window that a check entry names, rounded to
                                       thousandths, meets the entry's limit
====================================== ==========================================================================

Runs
----

The sign-off bench check runs each line of the table with ``+period_ns`` added, except ``+test=skid``, which the
bench list in ``designs/sau.json`` does not hold, so only ``tb/run_sau_tb.sh`` runs it. The cycles are rounded, for
seed 1.

.. list-table::
   :header-rows: 1
   :widths: 18 8 56 18

   * - Plusargs
     - Cycles
     - What it covers
     - Review cases
   * - ``+test=convert``
     - 1,500
     - Stores of every format around every code boundary of the 8-bit formats and of the sRGB encode (each sRGB
       boundary in R, G and B of every pack lane), sampled boundaries of RGB10A2, ties, denormals and overflow of
       R11G11B10_FLOAT and RGBA16_FLOAT, NaN and infinities, lanes on one texel, partial masks, lanes out of bounds
     -
   * - ``+test=atomics``
     - 2,500
     - Every atomic on special operands, FADD, FMIN and FMAX on every pair of 22 special words, lanes of one request on
       one word, random atomics on a small set of words
     -
   * - ``+test=config``
     - 900
     - A request in the cycle after its CONFIG, two CONFIGs back to back, bounds at the last texel and one past it,
       every reserved format, atomics on formats other than R32, address wrap, CONFIG with any mask, stores whose
       out-of-bounds lanes point into the half line of a later lane of their group
     -
   * - ``+test=order``
     - 4,100
     - STORE then atomic or FLUSH behind a full pack, one word through several formats, a partial line then an atomic
       on another word, FADD and integer atomics interleaved, a store behind two backed-up FADD requests, an eviction
       directly behind a write, lines that differ only in ``a[6:5]``, and the protocol models' directed cases
     - DR-1, DR-3, DR-5, R2-1, R2-2, R2-3
   * - ``+test=hazard``
     - 15,000
     - Lines of four surfaces on one bank and index with slow fills, lanes on one word of an absent line, 24 misses in
       one bank with fills held for 600 cycles, fills answered newest first, and the protocol models' directed cases
       that need short or held fills
     - DR-2, DR-3, DR-4, R2-4
   * - ``+test=reset``
     - 3,300
     - An access in the first cycle after every reset, a reset alone, three resets with fills outstanding (one with
       responses held, one while a FLUSH waits, one before a miss that takes the same entry), fill responses with a
       random ``rsp_id`` after a reset
     - DR-6
   * - ``+test=flush``
     - 9,300
     - FLUSH back to back and with nothing cached, with every link stalled, behind atomic misses, with the return port
       stalled until the collector fills, with one link stalled at a time, and with one link stalled from the start
       of the walk and again in short bursts
     -
   * - ``+test=random +seed=1``
     - 9,000
     - Random stores of every format, atomics, CONFIG and FLUSH on 40 hot words, moderate backpressure
     -
   * - ``+test=stress +seed=2``
     - 13,000
     - As random on 12 hot words, with heavy backpressure on every port and fill latencies of 1 to 200 cycles
     -
   * - ``+test=workload``
     - 2,400
     - The sustained workload below
     - DR-7, R2-5
   * - ``+test=rates``
     - 26,200
     - The workload's streams on another draw, with every limit binding, then 24 atomic lanes waiting on one absent
       line of bank 3 while stores to the other banks must each be accepted within 16 cycles, then the checked
       windows of column stores, mixed independent atomics and same-word atomics after a miss (see Checked
       windows)
     -
   * - ``+test=skid``
     - 12,900
     - Each bank stalled by 14 misses with fills of 150 to 250 cycles while column stores keep arriving, twice over
       the same words and then read back, and 24 resets in mid-traffic, each followed by a request in the first cycle
       after it (see Resets behind a stalled bank)
     -

Every run checks the link of each L2 request and the L2 contents at each FLUSH, so every run also covers
R2-3 (the bank rebuilds ``a[6:5]`` of its evictions) and R2-4 (fills carry their entry). Whole runs take
about 5 s of simulation together, and the Verilator build about 35 s.

The protocol models' directed cases use two lines of bank 0 at index 0 of a 4,096-wide R32 surface at base 0,
X at texel (0, 0) and Y at texel (24, 1). At the top, single-lane requests sent back to back reach a bank about
one a cycle, and an IADD on a word of another bank between them delays the next one by about a cycle, so the
cases are repeated with zero to four such spacers. ``test=order`` holds a store behind backed-up FADDs, an
eviction behind a write, two lanes of one XCHG on an absent line, a FADD followed by integer atomics on its line
and same-word IADDs with unrelated operations between them. ``test=hazard`` holds, with fills of one or two
cycles or held fills, a FADD on X followed by a miss on Y, an IADD on Y followed by a store that evicts Y, a miss
followed by a store to its word, replays and new operations on one index, an eviction and a fill of one line in
link order, twenty atomics behind a miss held 200 cycles, a FLUSH while a fill is held, a store behind a held
miss on its index, twenty misses in one bank, and fills answered newest first. ``test=reset`` holds a miss on X
outstanding at a reset, followed by a miss on Y in the second cycle after it.

Resets behind a stalled bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skid run comes from ``tests/cases/skid/generate.py``, which builds it with the reference model and writes
it with its own name in the first line of each file. Run it again after any change to the model::

    python3 tests/cases/skid/generate.py

Its first part sends, to each bank in turn, two requests of seven atomic lanes that miss on lines of their own,
then six column stores with three lanes on the lines of the waiting misses and five on a column of the same
bank, then the same stores with new data, and then atomics with a zero operand on four of them. The fills take
150 to 250 cycles, so the bank lowers ``xb_ready`` while stores are still on their way, and the FLUSH that
follows checks that every one of them was written in order.

Its second part resets the unit 24 times. Sixteen resets follow three 8-lane atomics on the words of one absent
line of a bank with its fill held, so that the bank's hazard table is full and more operations wait in the top's
queue, and eight follow 30 single-lane float atomics on one resident word, which back up into the bank's input
stage. The reset comes 0 to 15 cycles after the last request was accepted, with a fill outstanding. The first
request after each reset writes the descriptor again in the first cycle after ``rst_n`` rises, and an atomic on
the same line follows it.

The testbench sees only the ports, so whether a reset met a full skid entry is measured separately. With
``SKID_PROBE=1``, ``tb/run_sau_tb.sh`` and ``tb/bank/run.sh`` bind ``tb/skid_probe.sv`` into every bank, build into
a ``probe`` folder of their own and print, for each bank, the operations that arrived after ``xb_ready`` fell
and what each reset met at its first edge. The probe reads inside the bank, so it is never part of the
sign-off bench. On the skid run, summed over the four banks, the probe counted 15 resets that met a bank's
``xb_ready`` low, 8 that met a held skid entry and 5 with an operation on its way under the last grant.

The top was also built by hand on the faulty input stages of the bank testbench (see Faulty input stages). The
skid, reset and rates runs all fail on the first two faults, with a wrong response or the watchdog, and pass on
the third, whose late ``xb_ready`` in reset the top cannot see at its ports. Only the bank testbench catches it.

Workload and figures
--------------------

The workload run presents requests back to back with ``ret_ready`` and every ``l2_B_req_ready`` high and
fills of 20 to 40 cycles, and measures each figure of the specification's Throughput section from request 32
to request 160 of its stream. A figure that misses the specification's limit is printed with ``LIMIT MISS``
but does not fail the run. The sign-off goals hold each figure to its limit, and a failing run would stop the
coverage, mutant and gate-level checks, which rerun every run of the bench.

The rates run builds the same streams from another seed and sets the limits knob, so a figure beyond its limit
fails that run. It prints its figures without the ``FIGURE`` prefix, so the goals read the workload run's alone.
It then holds every fill and sends three 8-lane atomics and one 6-lane atomic on the words of one absent line of
bank 3. Their first lane misses and every later lane waits behind it on its index, so the first 16 lanes fill the
hazard table and the last 14 fit in the bank's queue of 16 entries. Two-lane stores to the other three banks
follow, and each must be accepted within 16 cycles of being presented. A bank that keeps three or more table
entries free while it is quiet leaves more than 16 lanes in the queue, and the stores then wait for the fill.

================= ================================================================================= ========
Figure            Measurement                                                                       Limit
================= ================================================================================= ========
store_cycles      Cycles between the acceptance of stream requests 32 and 160, over 128             2.0 max
atomic_rate       Lanes returned by requests 33 to 160, over the cycles between the returns of      4.0 min
                  requests 32 and 160
same_int_rate     As atomic_rate, for single-lane IADD on one word                                  1.0 min
same_float_rate   As atomic_rate, for single-lane FADD on one word                                  0.333 min
atomic_latency    Worst count from the accepting edge (1) to the edge after which ``ret_valid`` is  14 max
                  high, over 8 integer and 8 float single-lane atomics that hit alone
================= ================================================================================= ========

The store stream has 8-lane stores with every lane on its own line: rows of R32, RGBA8_SRGB, RGBA16_FLOAT,
RGB10A2_UNORM and R11G11B10_FLOAT texels, and columns of 128 rows at widths of 1,280, 1,920, 2,560 and 3,840
texels and at a pitch of 4 KB. A column store is limited by its most loaded bank, and no column at those
widths spreads evenly (see the Bank selection section). The generator therefore picks columns whose banks
receive 31 to 33 of the 128 lines, such that every bank receives 256 of the window's 1,024 line writes. It
prints the split when it writes the run. The most uneven columns are measured on their own in the rates run
(see Checked windows).

The independent-atomic stream repeats a working set of 32 requests that stays resident: 16 columns at the same
widths and at a 4 KB pitch, and 16 rows with lanes 8 texels apart, every lane on its own line, each bank
receiving 64 lanes. Before the stream, a store to every word makes the lines hit. Its requests take an integer
code (the eight codes from IADD to CMPXCHG other than SMAX and UMIN) and a float code (FADD, FMIN, FMAX) in
turn, so that every bank receives both kinds in the window. The generator prints how many lanes of each kind
every bank receives.

Checked windows
~~~~~~~~~~~~~~~

After the workload's streams, the rates run measures further windows of 128 requests, from request 32 to request
160 of a stream of 168 sent back to back, with ``ret_ready`` and every ``l2_B_req_ready`` high. Each window is
followed by a check entry that holds it to its own limit and prints the figure with its limit on a line that
begins with ``sau_tb: measured``. A miss fails the run but does not stop it, so that every later window is still
measured.

Column stores use an R32 surface at base 0 that is 4,096 texels wide and high, with a pitch of a line per 8
texels of the width, and a FLUSH before each column. Request ``k`` stores lanes ``i`` at ``(x, 8k + i)``, so the
window writes rows 264 to 1,287. One column is at ``x`` = 1,536 at a width of 2,560, where every bank receives
256 of the window's 1,024 line writes. For each width of 1,280, 1,920, 2,560 and 3,840 texels, the generator
counts with the model's bank hash the line writes that every bank receives in the window, for each line-aligned
``x`` below the width. It sorts the distinct load profiles (the sorted counts) by the most loaded bank, and then
by the difference between the most and the least loaded bank, and takes the lowest ``x`` of each of the three
first profiles. At a width of 2,560 only two uneven profiles exist. A column's limit is ``m/128`` cycles a
store for a most loaded bank of ``m`` line writes, rounded up to thousandths, but at least 2.000 and at most
2.070.

The mixed independent atomics use an R32 surface at a base of 256 KB with a pitch of 512 lines. Sixty-four OR
requests with a zero operand make 512 lines of row 0 resident, and request ``k`` then puts lane ``i`` at
``x = (64k + 8i) mod 4096``, two lanes in every bank. The three streams alternate integer and float codes, take
a float code in every fourth request, and draw each request's code from all 13. Each is held to 4.0 atomics a
cycle.

The same-word streams use one word of the same surface, after a FLUSH, with every fill answered after a fixed
latency. Request ``k`` uses lane ``k mod 8``, or all eight lanes, and integer codes from IADD to XCHG in turn,
at fill latencies of 1, 21 and 41 cycles. A stream of FADD, FMIN and FMAX at a latency of 21 is held to 0.333
atomics a cycle, the integer streams to 1.0. A last integer stream starts on a resident word, and its request 16
is a single-lane store to the row below, 16 KB away on the same bank and index, which evicts the word's line.

Running
-------

Run every line of the table and the build::

    tb/run_sau_tb.sh

The script builds with Verilator into ``build/tb_top/``, reading the kit's cell model of the clock gate in
place, and prints each run's result, time and figures. To see the checks fail, run this afterwards. It copies
six runs into ``build/tb_top/negative/``, corrupts one expected word, digest, response or memory line in each,
and requires ``BENCH FAIL`` from every copy::

    python3 tb/check_sau_tb_fails.py

The acceptance deadline and the binding limits are seen to fail on the mutants named under Surviving mutants.

Results
-------

The runs of ``tb/run_sau_tb.sh`` on the present RTL (commit of this document) all pass, with the figures below.

================= ========= ==========
Figure            Measured  Limit
================= ========= ==========
store_cycles      2.000     2.0 max
atomic_rate       4.000     4.0 min
same_int_rate     1.000     1.0 min
same_float_rate   0.333     0.333 min
atomic_latency    12        14 max
================= ========= ==========

Every integer probe took 10 cycles and every float probe 12, as in the specification's Latency table. The rates
run's checked windows measured the following.

================================================================ ========== =======
Checked window                                                   Measured   Limit
================================================================ ========== =======
Column, width 2,560, ``x`` 1,536, 256 in every bank              2.000      2.000
Column, width 1,280, ``x`` 1,024, most loaded bank 262           2.000      2.047
Column, width 1,280, ``x`` 512, 261                              2.000      2.040
Column, width 1,280, ``x`` 768, 261                              2.000      2.040
Column, width 1,920, ``x`` 1,536, 265                            2.008      2.070
Column, width 1,920, ``x`` 256, 264                              2.023      2.063
Column, width 1,920, ``x`` 0, 264                                2.000      2.063
Column, width 2,560, ``x`` 1,024, 260                            2.000      2.032
Column, width 2,560, ``x`` 0, 259                                2.000      2.024
Column, width 3,840, ``x`` 768, 265                              2.070      2.070
Column, width 3,840, ``x`` 0, 264                                2.008      2.063
Column, width 3,840, ``x`` 2,048, 264                            2.023      2.063
Independent atomics, integer and float codes in turn             4.000      4.000
Independent atomics, a float code in every fourth request        4.000      4.000
Independent atomics, codes drawn from all 13                     4.000      4.000
Same word from a miss, one lane, fill 1, 21 or 41                1.000      1.000
Same word from a miss, eight lanes, fill 1, 21 or 41             1.000      1.000
Same word from a miss, FADD, FMIN and FMAX, fill 21              0.333      0.333
Same word after a line write on its index                        1.000      1.000
================================================================ ========== =======

Columns are given in cycles a store, and atomics in atomics a cycle. The column at width 3,840 and ``x`` 768
meets its limit with no margin, and store_cycles depends on the depth of the bank queues, so watch both after any
change there.

The sign-off tool's coverage check on the present RTL gave 99.92% of lines (1,182 of 1,183) and 99.94% of
branches (1,750 of 1,751) at the top, over the runs of the sign-off list, and 100% of both at the bank (526 lines,
298 branches). Its mutant check gave these results.

=========== ======================== ======================== ==============================================
Level       All modules              Control logic            Not counted
=========== ======================== ======================== ==============================================
Top         30 of 30                 20 of 20                 One mutant proved equivalent
Bank        30 of 30                 20 of 20                 One mutant proved equivalent
=========== ======================== ======================== ==============================================

Surviving mutants
-----------------

The mutants below survived earlier draws. None of them changed a response or the L2 contents in any run, but
each changes a rate or a ready rule that the specification states, or stalls the unit on a store that no run
sent. Each is caught by the run that the table names.

================================================ ==================================== ===========================
Mutant                                           Effect                               Caught by
================================================ ==================================== ===========================
Top, bank 3's ``table_need``, bit 2 of the sum   Bank 3 lowers ``xb_ready`` with four ``test=rates``, a store
stuck at 1                                       table entries free and nothing in    accepted long after it was
                                                 flight, so it holds 12 waiting       presented
                                                 operations instead of 16
Top, ``queues_open`` inverted                    A short atomic counts as sure to     ``test=rates``,
                                                 leave only when a queue lacks room,  same_int_rate 0.749
                                                 so ``req_ready`` falls between
                                                 back-to-back atomics
Top, ``group_live[1]`` stuck at 1 in the         A texel whose half line equals that  ``test=config``, the
leader search of the address stage               of a dead slot 1 joins that slot's   watchdog
                                                 entry, which never issues
Top, bank 3's ``store_room`` stuck at 0          Bank 3 lowers ``xb_ready`` whenever  ``test=rates``,
                                                 an atomic may wait                   atomic_rate 1.600
Bank, ``store_release`` stuck at 0               The store-data slots are never       ``bank:rate``, 64
                                                 released, after which the bank       independent atomics
                                                 lowers ``xb_ready`` whenever an      accepted in 157 cycles
                                                 atomic may wait
Bank, ``ahead[k]`` of entry 13 read as that of   Entry 13 replays a cycle late        ``bank:streams``, the
entry 9 in ``release_ahead``                     behind entry 9                       chain from entry 9 at 1.250
================================================ ==================================== ===========================

The figures in the last column were measured on the RTL of their draw. On the present RTL, whose bank queues
hold 16 entries, the ``table_need`` mutant applied by hand to every bank is not caught: the rates run's stores
flow past 32 waiting lanes of bank 3 and are held behind 33 or more, with and without the mutant. The run sends
30 lanes, two short of that limit.

The bank testbench's ``test=table`` sends 16 misses one at a time with their fills held, and requires
``xb_ready`` high after 8 quiet cycles while three or more table entries are free, because at most two operations
can still arrive at a quiet bank. Its ``test=rate`` first parks two line writes in the store-data buffer behind a
slow miss, so that every rate it measures afterwards depends on the slots being released.

Limits of the testbench
-----------------------

* The testbench sees only the ports. It cannot tell when a dirty line is written back before a FLUSH, which
  the interface leaves free, so it checks the L2 only at FLUSH responses and at the end.
* The L2 model forgets its contents at a reset. A unit that wrote back pre-reset data after a reset would show
  it in the final memory, but a reset never tests an L2 that keeps its data.
* Rates and latency are measured in the workload and rates runs only. The figures depend on the columns
  chosen, as described above.
* The simulation is two-state. Unknown values after reset are the subject of the separate four-state
  simulation.

Bank testbench
--------------

``tb/bank/sau_bank_tb.sv`` drives one ``sau_bank`` as ``dut`` from the crossbar side and plays its L2 link. It
keeps a golden memory in operation order and checks every atomic result, every L2 request and the L2 contents
after each FLUSH against it. The atomics are computed by ``tb/bank/sau_bank_tb_atomics.sv``, which the vectors
run first checks against the reference model's results in ``tests/cases/bank/atomics.hex``. The bench reaches
nothing inside ``dut``.

Crossbar sender
~~~~~~~~~~~~~~~

The bench acts at each rising edge on the values sampled before it. An operation is transferred when
``xb_valid`` is high, ``xb_ready`` was high at the previous edge and ``rst_n`` is high, as the interface
document's Partition ports section defines. The sender presents an operation when it holds a grant for the next
edge, or earlier at random, and then holds it until it is transferred. With no gap set, it presents the next
operation in the cycle after a transfer, so a bank that keeps ``xb_ready`` high receives one operation a cycle,
and the operation sent under the last grant arrives after ``xb_ready`` has fallen.

At the first edge of a reset the sender drops whatever it presents, as the top clears its queues there, unless
a test asks it to hold the operation through the reset. While ``rst_n`` is low and nothing is presented,
``xb_valid`` is raised at random with a random payload.

Checks
~~~~~~

The run prints ``BENCH PASS`` as its last line only when none of these checks failed.

=========================== ========================================================================================
Check                       Rule
=========================== ========================================================================================
Ready in reset              ``xb_ready`` is low after every edge at which ``rst_n`` is low
Outputs in reset            ``rt_valid``, ``rt_flush``, ``l2_req_valid`` and ``l2_rsp_ready`` are low after the third
                            such edge
Reset walk                  ``xb_ready`` and ``l2_rsp_ready`` are low for 128 cycles after reset, and both are high
                            within 140
Taken without a transfer    A result for an entry and lane with no transferred atomic, or an L2 request that no
                            transferred operation owes (a duplicate, an operation taken without a grant or in reset)
Lost operations             No result 300 cycles after the bank went quiet, with no fill out and no L2 request owed,
                            or no progress for 4,000 cycles with results or L2 requests missing
Noise                       ``xb_valid`` noise is never transferred
Results                     The prior value of the word, and the latency where a test sets it
L2 requests                 In order on each index, with the expected mask, data and a free fill entry, held until
                            ``l2_req_ready`` takes them
Memory                      After each FLUSH, every line equals the golden memory
Idle bank                   ``xb_ready`` and ``l2_rsp_ready`` are high after 16 quiet cycles
Stalls                      A test that needs ``xb_ready`` to fall, or to stay high, checks that it did
=========================== ========================================================================================

Runs
~~~~

``tb/bank/run.sh`` builds the bench with Verilator into ``build/tb_units/bank/`` and runs the twelve runs of
the sign-off bench list, from random register contents. Give it plusargs to run one of them alone.

================================ ==================================================================================
Plusargs                         What it covers
================================ ==================================================================================
``+test=reset``                  An access presented throughout the power-on reset, a short reset with an access
                                 right after it, a stale fill response in the first cycle after a reset, stale
                                 responses between fills, and two resets on an edge that would transfer under a
                                 grant, the first dropping the operation and the second holding it through the reset
``+test=midreset +seed=1`` and   Six resets in random traffic with fills outstanding, then eight resets timed on the
``+test=midreset +seed=2``       port (see below), each followed by an access from the first cycle after the reset
``+test=vectors``                Every reference vector on the testbench's atomics and then through the bank
``+test=hazards``                The protocol models' directed cases on one bank, same-word chains at every spacing,
                                 evictions behind writes, lines that differ only in ``a[6:5]``
``+test=table``                  Misses one at a time with fills held, 24 slow misses, 24 operations on one index,
                                 line writes behind a miss, column line writes behind 14 slow misses, mixed misses
``+test=rate``                   Rates and latencies of hits, after both store-data slots were used
``+test=streams``                Atomic streams with fills of 4 cycles, each held to a rate, and same-word chains
                                 from a miss on five table entries (see below)
``+test=random +seed=1`` to      Random traffic over 20 lines with FLUSH, the unused code and four link behaviours
``+test=random +seed=4``
================================ ==================================================================================

The table run's column line writes follow 14 atomics that miss with fills of 150 to 250 cycles. A third of the
writes go to the lines of the waiting misses, a third to other lines on their indices and a third to fresh
indices, and each word is written twice and then read back. The run requires at least three operations to
arrive after ``xb_ready`` fell. In the last run, 28 did.

The midreset runs time eight resets on the port, four behind slow misses and column line writes and four behind
a chain of float atomics on one word, which backs up into the skid entries. The moments are these:

* an operation has just arrived after ``xb_ready`` fell,
* an operation is on its way under a grant (behind the misses only),
* an operation is on its way while ``xb_ready`` has just fallen, so that it arrives at the reset's first edge,
* ``xb_ready`` has been low for four cycles and the sender waits (behind the misses only).

With ``SKID_PROBE=1`` (see Resets behind a stalled bank), each midreset run counted 14 resets, of which 10 or 11
met ``xb_ready`` low, 4 met a held skid entry and 5 met an operation on its way.

Faulty input stages
~~~~~~~~~~~~~~~~~~~

``tb/bank/catches.sh`` builds the bench on copies of the RTL in which one line of the input stage is changed,
as listed in ``tests/cases/bank_port/faults.tsv``, runs the named test and requires ``BENCH FAIL`` with the
expected error. It takes about four minutes::

    tb/bank/catches.sh

======================== ========================= ==================================================================
Fault                    Run                       Error
======================== ========================= ==================================================================
``accept_on_ready``      ``test=table``            ``rt_valid for entry 1 lane 2, which has no atomic outstanding``
``lose_skid_arrival``    ``test=table``            ``no progress for 4000 cycles`` with 1 result and 1 L2 request
                                                   missing
``ready_late_in_reset``  ``test=reset``            ``xb_ready high after an edge with rst_n low``
``skid_kept_in_reset``   ``test=midreset +seed=1`` ``fill request of line 4720473, but nothing is owed on index 28``
======================== ========================= ==================================================================

The first fault accepts on the present ``xb_ready`` instead of the grant, the second loses the operation that
arrives after ``xb_ready`` falls, the third clears ``xb_ready`` one edge late in a reset, and the fourth keeps
the first skid entry through a reset. The fourth shows at the power-on reset, where the random initial contents
leave a skid entry valid.

Results
~~~~~~~

Every run passes. The rate run accepted 64 independent integer atomics in 64 cycles, 32 same-word integer
atomics in 32, 48 line writes in 48 and 32 independent float atomics in 32, and returned 25 same-word float
atomics in 73 cycles against a limit of 73. Every run prints a ``port:`` line with its transfers, the
operations that arrived after ``xb_ready`` fell, the edges at which an operation was held without a grant, and
the operations dropped at a reset. The vectors run had 3,116 arrivals after ``xb_ready`` fell, each random run
about 1,600, and the reset run 1.

The streams run warms 16 lines and then sends, with every fill answered after 4 cycles and an operation
presented under every grant, the streams of the table. Independent atomics are counted at acceptance, as in the
rate run. Same-word streams are counted from their first result, which follows the fill, to their last. The
line-write stream is a resident word whose 17th operation is a line write to another line of its index, and it
is counted from the first result after the write.

The run ends with five chains of five integer atomics on one word of an absent line. Before each chain, misses
with fills of 300 cycles are parked on the table entries below its head, so that the chain's miss takes entry 1,
4, 8, 9 or 11 and the four atomics behind it take the next entries. The run checks from the fill request that the
miss took that entry. Each replay must leave in the cycle after the one ahead of it (the specification,
Hazards), so an entry that is released late costs a cycle, and a chain that takes six cycles fails.

===================================================== =============== ========== ==============
Stream                                                Measured        Limit      Counted at
===================================================== =============== ========== ==============
64 independent atomics, two integer then two float    64 cycles       64 cycles  acceptance
64 integer atomics on one word of an absent line      1.000           1.000      results
48 integer atomics after a line write on the index    1.000           1.000      results
64 integer atomics, eight words of an absent line     1.000           1.000      results
32 FADD, FMIN and FMAX on one word of an absent line  3.000           3.000      results
5 integer atomics from a miss on each of five entries 1.000           1.000      results
===================================================== =============== ========== ==============

Same-word figures are in cycles a result.

The sign-off tool's bench and mutant checks of the bank passed the bench and caught 30 of 30 mutants over all
modules and 20 of 20 in control logic, with one more in each proved equivalent to the design::

    signoff run signoff/sau_bank.toml --only lock,design,bench,mutants

The coverage check was not run on this bench. On the testbench of commit 4522032 it reached 100% of lines (508)
and of branches (298).

Limits of the bank testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A line write taken twice in a row leaves the same bytes, so a duplicate that follows its original is not seen.
  A duplicated atomic is always seen.
* Whether a reset meets a held skid entry depends on the bank's internals, so the moments are chosen on the
  port, and only the probe, outside the sign-off bench, measures how often they meet one.
* The bench does not check that each output is driven by a register with no other load. That is a structural
  property of the netlist.

Scan shift simulation
---------------------

The scan shift simulation shifts data through all 18 chains of ``sau`` on the gate-level netlists. The top's
netlist is linked to the netlists of ``sau_bank`` (for ``u_bank0`` to ``u_bank3``) and ``sau_pack`` (for
``u_pack``) and to the register file models in ``macros/``, so that every chain is simulated end to end through
the partition it passes. The testbench ``tests/scan/sau_scan_tb.sv`` holds ``scan_en`` high, drives every other
input low, measures the length of each chain and of its part inside a partition, and checks that two patterns
come out of every chain unchanged.

Running
~~~~~~~

Run the simulation from the repository root::

    tests/scan/run.sh

Without arguments, the script writes the three netlists from each level's ``place.odb`` with OpenROAD, leaving
out taps, fillers and decaps. To simulate other netlists, such as the final ones, give them in the order top,
bank, pack::

    tests/scan/run.sh build/flow/sau/final.v build/flow/sau_bank/final.v build/flow/sau_pack/final.v

The expected lengths are read from the ``scan_chains.txt`` file that the flow writes for each level. Set
``SCAN_CHAINS_SAU``, ``SCAN_CHAINS_BANK`` or ``SCAN_CHAINS_PACK`` to read them from elsewhere. Outputs go to
``build/scan_sim/`` (``SCAN_BUILD`` changes it). The script prints its steps and the testbench's table, and
ends with ``SCAN PASS`` and status 0 only when every check passed.

A run takes about 4.5 minutes with two threads. Nearly all of it is the Verilator build, because
``scan_en`` is a constant in the testbench and Verilator removes the functional logic behind the scan
multiplexers, so the 12,000 edges simulate in under a second.

Cell models
~~~~~~~~~~~

The script collects the cells that the netlists use and builds their models at run time with Yosys
``read_liberty`` from the kit's typical-corner Liberty files of the flavors that occur. Liberty gives the
integrated clock gate no function, so ``tests/scan/scan_icg.sv`` models it as a latch that is open while the
clock is low and holds ``ENA`` or ``SE``, ANDed with the clock. The script wraps it once for every clock gate
cell in the netlists, and stops if any cell has no model.

Sequence and checks
~~~~~~~~~~~~~~~~~~~

A chain's length is the number of rising edges from the edge that captures a marker at ``scan_in[i]`` to the
edge after which it appears at ``scan_out[i]``. The kit's scan flip-flop has only ``QN``, so each flip-flop
inverts, and after zeros have filled a chain its ``scan_out`` must equal its length modulo 2.

========= ========== ========= ====================================================================
Phase     Edges      ``rst_n`` Data on every ``scan_in``
========= ========== ========= ====================================================================
Fill      L + 64     low       Zeros
Marker    L + 65     low       One edge of ones, then zeros
Pattern   L + 64     low       0011 repeated
Pattern   L + 64     high      A random sequence of its own for each chain (xorshift, fixed seeds)
Drain     L + 64     high      Zeros
========= ========== ========= ====================================================================

``L`` is the longest expected chain. Chains 4 and 5 pass through ``u_pack``, and chains 6 to 17 through the
banks, three each in order, as the interface document's Scan section gives. For these, the marker is also timed
at the partition's ``scan_in`` and ``scan_out`` pins, which gives the partition's own chain and the top segment
behind it.

========================== =================================================================================
Check                      Rule
========================== =================================================================================
Known outputs              No ``scan_out`` bit is unknown after the fill, nor in a checked window
Marker                     The marker reaches every ``scan_out`` within L + 64 edges
Length                     Equals the top's ``scan_chains.txt``
Partition chain            The marker reaches the partition's ``scan_in`` at once, as the chain's first stage,
                           and the partition's part equals its own ``scan_chains.txt``
Polarity                   ``scan_out`` after the fill equals the length modulo 2
Patterns                   Every bit of both patterns leaves ``scan_out`` exactly one length after it entered,
                           inverted when the chain inverts
========================== =================================================================================

Results
~~~~~~~

On the placed netlists, every chain matched the flow's lengths and passed both patterns, with the state before
the fill drawn from Verilator seeds 1, 2, 7 and 99.

============== ========== =========== =============== ====== =======
Chains         Partition  Top segment Partition chain Length Inverts
============== ========== =========== =============== ====== =======
0, 1, 2, 3     none       2,304       none            2,304  no
4              u_pack     1,264       1,040           2,304  no
5              u_pack     1,260       1,041           2,301  yes
6, 9, 12, 15   u_bank0-3  142         2,162           2,304  no
7, 10, 13, 16  u_bank0-3  142         2,162           2,304  no
8, 11, 14, 17  u_bank0-3  144         2,160           2,304  no
============== ========== =========== =============== ====== =======

Failure demonstration
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/catches.sh`` runs the simulation on a copy of the top's netlist in which
``tests/scan/break_netlist.py`` has made two faults. It traces the chains from ``scan_in`` through buffers,
exchanges the scan inputs of the flip-flops at depth 1,000 of chains 0 and 1, and cuts chain 3 at the same
depth by leaving that flip-flop's scan input undriven. The exchange keeps both lengths at 2,304 and passes the
marker and 0011, which are the same on every chain, so only the random pattern shows it. The script requires a
failed run with exactly these lines, and no failure on another chain::

    scan: FAIL chain 3: no marker
    scan: FAIL chain 0: 1164 of 2368 bits of the random pattern wrong
    scan: FAIL chain 1: 1164 of 2368 bits of the random pattern wrong
    SCAN FAIL: 3 checks failed

Limits
~~~~~~

The simulation has no delays, so it proves connection and order, not shift timing. Hold on the shift paths
belongs to static timing in ``shift`` mode. With ``scan_en`` high the functional logic is never captured, so
the capture cycle is not simulated either.

Verilator has two states. An undriven net reads as zero and the state before the fill is random, so an unknown
shows as a missing marker or as wrong pattern bits, never as ``x``. For a four-state run, set
``SCAN_SIMULATOR=icarus``. It runs the same testbench in Icarus up to the length table (``+lengths_only``) and
leaves the patterns to the Verilator run, because Icarus evaluates the functional logic at every edge. The fill
took 5 minutes on an idle machine and 8 to 9 minutes under layout load, and the whole run can take up to an
hour. On the placed netlists, a four-state run gave the table above with no unknown ``scan_out``. On the
broken netlist it reports the cut chain as ``scan: FAIL chain 3: scan_out is unknown after 2368 zeros``.

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh`` on every landing. It checks the lock first and then runs six chains side by
side on about 14 threads. A chain stops at its first failed step, and CI fails if any step failed. Each step's
log is kept in ``build/ci/``.

======================= =================================================================================
Chain                   Steps
======================= =================================================================================
Model                   The reference model's self-tests, then the four-state reset simulation
                        (``tests/xprop/``)
Bank and pack           Sign-off's ``design``, ``bench``, ``mutants`` and ``coverage`` checks of
                        ``sau_bank`` and then of ``sau_pack``, each with ``-j 3``
Top                     The same checks of ``sau`` with ``-j 4``
Bank flow               The bank through global placement with its constraint gate and floorplan check
                        (``make ci-flow``), both checks' bad inputs (``make ci-catches``), and sign-off's
                        early checks on the placed bank
Pack and top synthesis  Synthesis of ``sau_pack`` and of ``sau``, each followed by sign-off's early checks
                        on its netlist
======================= =================================================================================

The coverage check holds each level's benches to 90% of the RTL's lines and of its branches over all runs
together, so a change that lowers either figure below 90% fails CI. The function steps gave these times and
figures with ``-j 3`` for the partitions and ``-j 4`` for the top, on a machine that was running a layout build
beside them:

============ ========= ============ ================= ========================
Level        With      Without      Lines             Branches
             coverage  coverage
============ ========= ============ ================= ========================
``sau_bank`` 89 s      75 s         100% (508)        100% (298)
``sau_pack`` 111 s     80 s         100% (240)        100% (1,317)
``sau``      678 s     608 s        99.91% (1,164 of  99.89% (1,749 of 1,751)
                                    1,165)
============ ========= ============ ================= ========================

The coverage check builds its own instrumented model and repeats every run of the bench, in the same job slots
as the bench and mutant checks, so each step takes 15 to 70 s longer. The chains run side by side, so CI grows
by no more than its longest chain does, at most about the 70 s of the top's step.
