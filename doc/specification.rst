Gouveia-SAU specification
=========================

Gouveia-SAU is the typed image store and atomic unit of one shader cluster. It accepts eight-lane requests on its
west edge, converts store texels to the surface's format, writes them into four cached banks, executes R32 integer
and float atomics in those banks, and returns the prior values on the west edge. Each bank fills and evicts
32-byte lines over its own L2 link on the east edge. The GPU carries one unit per shader cluster. The unit is
built in ASAP7 at 850 MHz and is signed off at the SS corner (0.63 V, 100 C) for setup and at SS and FF for hold.

The ports, operations, descriptor layout and ordering rules are in the interface document. This document gives
the behaviour behind them, the structure that implements it, and its clocking. The floorplan and the derivation
of its sizes and budgets are in the floorplan document.

Levels
------

============= =============== =========================== =================================================
Level         Module          Instances                   Memories
============= =============== =========================== =================================================
Top           ``sau``         one                         ``u_desc`` (``sau_ram_64x64``), 64 descriptors
Pack          ``sau_pack``    ``u_pack``                  none
Bank          ``sau_bank``    ``u_bank0`` to ``u_bank3``  ``u_data0`` to ``u_data3`` and ``u_tag``
                                                          (``sau_ram_128x64``)
============= =============== =========================== =================================================

The pack and the bank are hardened partitions. The bank is hardened once and placed four times under one
constraint set, so every bank instance is identical, has no parameter or strap that tells it its number, and
must work in any of the four places.

Data flow
---------

A request is registered at the west edge, and its descriptor is read from ``u_desc`` at the same edge, addressed
by ``req_desc`` from the port. A CONFIG writes ``u_desc`` at its own accepting edge, so a request in the next cycle
reads the new entry without a forward. Address generation then takes two cycles for the eight byte addresses,
bounds and banks. The request is split into two groups of ``LANES`` lanes, and the upper group waits in a holding
register so that the request register is free after one cycle. Stores go through the pack, one group a cycle,
while the top keeps each texel's byte address and lane in an in-order FIFO beside the pack. The merge stage joins
the texels of one group that fall in one 16-byte half of a line into one line write with a 32-bit byte mask
(where two texels share bytes, the higher lane wins), and the crossbar sends each line write to the queue of its
bank. Atomics skip the pack and go to the crossbar, one queue entry per lane. Each bank queue has 16 entries,
takes up to three entries a cycle and feeds its bank one operation a cycle. Results come back on the banks' ``rt_``
ports into the return collector, which has eight entries allocated in request order and returns them in that
order.

An atomic or a FLUSH waits at the crossbar until every older store has left the pack and the merge stage, because
stores take the longer path. A FLUSH holds the request input until its response has left.

Bank selection
--------------

The bank of a byte address ``a`` is::

    bank[0] = a[5] ^ parity(a & 32'h03D9_CA80)
    bank[1] = a[6] ^ parity(a & 32'h031A_D980)

The two masks cover address bits 25:7 only, so the four lines of an aligned 128-byte block always lie in four
different banks, and a row of RGBA32 texels spreads over all banks. The masks were chosen by search over image
columns at the common widths 1,280, 1,920, 2,560 and 3,840 texels and at every power-of-two pitch. The exclusive-or
of the 2-bit fields of ``a[20:5]`` was rejected, because at a width of 1,920 texels (a pitch of 240 lines) it maps
every row of a column to bank 0.

No such hash spreads every column evenly at these widths. The table gives, for R32 columns at base 0, the lines
that each bank receives. Power-of-two pitches from 1 to 2,048 lines give exactly a quarter to each bank.

========= ============================ =================================== ================================
Width     128 rows, column at x = 0    128 rows, worst line-aligned column 1,024 rows, most loaded bank
========= ============================ =================================== ================================
1,280     30 to 34                     28 to 36                            265
1,920     30 to 34                     25 to 36                            263
2,560     30 to 34                     29 to 35                            261
3,840     31 to 33                     26 to 37                            265
========= ============================ =================================== ================================

A column store is limited by its most loaded bank, so the worst column at these widths needs up to 2.07 cycles per
8-lane store over 1,024 rows, against 2.0 for an even spread. Because the bank receives only the address, it keeps
``a[6:5]`` of each line in its tag macro and never needs to know its own number.

Bank queues
-----------

Each bank queue holds 16 entries, an output register that drives the bank's ``xb_`` port and a body of 15 behind
it. The merge writes up to three entries a cycle through three insert ports, and port ``j`` writes only the body
entries whose position is ``j`` modulo 3, so the body must be a multiple of three entries long.

The issue stage sends a store group into the pack only when every queue has room for the group's line writes.
Room is a queue's free entries less the entries claimed by groups still in the pack. The pack cannot be stopped,
so a group claims its entries as it enters. The pack returns the group four cycles later, the merge writes its
line writes at the end of that cycle, and the bank can take one in the cycle after. A claimed entry is therefore
busy for five cycles before its bank can free it, and a bank that takes a line write every cycle keeps at least
five entries claimed or waiting.

Over short runs a column sends its lines to the banks unevenly. A group of a column store is four consecutive rows,
and the surplus of a bank over a run of consecutive groups is its line writes in those groups less the number of
groups. To take a surplus of ``e`` without holding the issue stage, a queue needs 5 + ``e`` entries. A cycle in
which the issue stage waits is lost for good, because the stream brings four line writes a cycle, which is all that
the four banks can take. The even R32 column at x = 1,536 of a 2,560-texel image (pitch 320 lines), whose banks each
receive 256 of the 1,024 line writes of rows 256 to 1,279, has a surplus of 9 in its first 1,280 rows. It needs 14
entries, and 16 is the next size that the insert ports allow. With 16 entries a surplus of up to 11 passes without a
wait. The table gives the largest surplus of any bank over the first 1,280 rows of every line-aligned R32 column at
base 0.

========= ===============
Width     Largest surplus
========= ===============
1,280     10
1,920     14
2,560     11
3,840     15
========= ===============

The columns at 1,920 and 3,840 texels whose surplus is above 11 also put 262 or more of the 1,024 line writes of
rows 256 to 1,279 in one bank, and that bank limits their rate. A group whose four lines fall in one bank takes two
cycles at the issue stage, because a queue takes three entries a cycle. Some columns at 3,840 texels have eight such
groups in 128 stores and need 264 cycles where their most loaded bank alone sets 262.

Conversions
-----------

Each channel of the input texel is an IEEE binary32 value. Every conversion rounds the exact real value to the
nearest representable result, ties to even. A float32 denormal input is treated as its exact value, which is too
small to give anything but zero in every format below.

================== ====================================================================================
Format             Channel conversion
================== ====================================================================================
R32, RGBA32        No conversion. The bits are stored as they are.
RGBA8_UNORM        NaN gives 0. Otherwise ``x`` is clamped to [0, 1] and the code is ``round(255*x)``.
RGBA8_SNORM        NaN gives 0. Otherwise ``x`` is clamped to [-1, 1] and the code is ``round(127*x)``,
                   stored as an 8-bit two's complement value. The code -128 is never produced.
RGBA8_SRGB         R, G and B: NaN and ``x <= 0`` give 0, ``x >= 1`` gives 255, and otherwise the code is
                   the integer nearest to ``255*s(x)``, where ``s(x) = 12.92*x`` for ``x <= 0.0031308`` and
                   ``s(x) = 1.055*x^(1/2.4) - 0.055`` above, evaluated exactly, including the small step of the
                   piecewise definition at 0.0031308. No float32 input lies exactly halfway between two codes. A is converted as in RGBA8_UNORM.
RGB10A2_UNORM      As RGBA8_UNORM, with 1,023 for R, G and B and 3 for A.
R11G11B10_FLOAT    Unsigned floats with a 5-bit exponent of bias 15, and a 6-bit (R, G) or 5-bit (B)
                   fraction, with denormals. NaN gives the exponent 31 and a fraction with only its top bit
                   set. Other negative values, -0 and -inf give 0, and +inf gives exponent 31 and fraction 0.
                   A finite value that rounds above the largest finite value (65,024 for R and G, 64,512 for B)
                   gives that largest value. A is not stored.
RGBA16_FLOAT       IEEE binary16 with denormals, the sign kept, zero keeping its sign. NaN gives 16'h7E00.
                   A value that rounds above 65,504 in magnitude gives infinity of its sign, as in IEEE 754.
================== ====================================================================================

Atomic operations
-----------------

Integer operations are defined in the interface document. The float operations work on binary32 words.

FADD flushes denormal operands to zero of the same sign. It adds them exactly and rounds to nearest, ties to even.
A rounded result whose magnitude is below 2^-126 is flushed to zero with the sign of the exact sum. An exact zero
sum is +0, except that -0 plus -0 is -0. A result that rounds above the largest finite value is infinity of its
sign. A NaN operand, or the sum of opposite infinities, gives 32'h7FC0_0000.

FMIN and FMAX return one of their two operands bit for bit. If exactly one operand is NaN, the other is returned.
If both are NaN, the result is 32'h7FC0_0000. Otherwise the operands are compared as real numbers, with -0 below
+0, and denormals are compared at their exact values.

The old value, the value in memory before the lane took effect, is returned bit for bit.

Bank
----

Each bank is a direct-mapped cache of 128 lines of 32 bytes. The line index is ``a[13:7]`` and the tag is
``a[31:14]``. Data macro ``u_dataK`` holds bytes ``8K`` to ``8K+7`` of every line, at the line's index. The tag
macro ``u_tag`` holds, for each index:

======== ============= ===========================================================================
Bits     Field         Meaning
======== ============= ===========================================================================
17:0     tag           ``a[31:14]`` of the line
18       valid         The index holds a line
19       full          Every byte of the line is valid
51:20    dirty         Byte ``k`` may differ from the L2 (an atomic sets its four bits even if the value is unchanged)
53:52    low           ``a[6:5]`` of the line, used to rebuild its address for an eviction
63:54    unused        Written as zero
======== ============= ===========================================================================

A line that is not full holds valid bytes only where it is dirty.

Line writes and atomics
~~~~~~~~~~~~~~~~~~~~~~~

A line write that hits writes its bytes and sets their dirty bits. A line write that misses evicts a dirty victim
and allocates the line, not full, with the write's bytes dirty. No fill is sent for a line write.

An atomic whose four bytes are valid (the line is full, or the four bytes are dirty) executes at once. Otherwise
the bank evicts a dirty victim of another line, allocates the line not full, and sends a fill request that
carries the number of the atomic's hazard-table entry. The fill response is merged under the line's dirty bytes,
the line is marked full, and the atomic is replayed. An eviction writes the victim's dirty bytes under its dirty
mask, with the address rebuilt from the tag, the index and the stored ``low`` bits.

Hazards
~~~~~~~

The 16-entry hazard table holds every operation that must wait, for a fill or behind an older operation on its
index. Entries match on the line index, not on the line, because a line on the same index would otherwise take
the place that a fill is about to land in. An entry holds the operation's control, word, operand, compare value,
collector entry and lane. A waiting line write keeps its data in a two-entry store-data buffer. The entry's
number is the ``rsp_id`` of its fill.

An operation is checked against the table and against every older operation in the pipeline stages ahead of the
table insert and the tag write. A younger operation on the index of an older miss enters the table behind it and
sends no fill of its own. A younger operation behind an older allocation takes the new tag state by a forward.
An eviction takes, by a forward, the bytes of every older line write or integer atomic on that line that has not
yet been written into the data macros, so that the L2 always receives the newest bytes.

Entries of one index replay in arrival order. An atomic entry may replay in the cycle after the entry ahead of it
issues, and it goes back to wait if that entry has not retired by the time it is decided. A line write replays only
once the entry ahead has retired, because its store-data slot is released when it issues. Replays of one index
therefore leave one a cycle behind a returned fill.

The bank lowers ``xb_ready`` while the free table entries, or the free store-data slots, are no more than the
operations that can still arrive. Replays have priority over new operations at the macro reads, so a full table
always drains, and a new operation finds its index free once the replays ahead of it have left.

Fills return in any order. The L2 sends exactly one fill response for each fill request, and any other response
is forbidden. The bank drops one whose ID names an entry that is not waiting for a fill, and ``l2_rsp_ready`` stays
high for it.

Atomic units
~~~~~~~~~~~~

The integer ALU executes one atomic per cycle, and the float unit is a three-stage pipeline. Every atomic writes its
word from the last float stage: an integer result passes the three stages unchanged. Line writes and fill merges
write one cycle after the execute stage, and a fill merge writes its atomic's word again from the last float stage.

A younger atomic on the same word takes the newest result as its operand in its execute stage, from the ALU result
register, from an integer result in the second float stage, or from the float result register. Same-word integer
atomics therefore run at one per cycle. The float unit has no forward inside it, so same-word float atomics issue
every third cycle.

A three-bit reservation register marks the cycles in which atomic results will need the data-macro write port. A
line write or fill merge whose slot is taken waits a cycle, and an atomic never waits for it. A line write or fill
merge also waits while an atomic on its index is in the execute stage or the first two float stages. An atomic on
a word with a float atomic in flight waits until the float result can be forwarded, and an eviction waits for
every atomic result on the line it evicts. Without this a younger line write could reach the macros before the
atomic result and be overwritten.

An integer atomic returns its prior value one cycle after the execute stage. When the last float stage returns a
result in that cycle, the integer atomic returns from the last float stage with its write instead, so the return
port takes one result a cycle and independent atomics run at one per cycle for every mix of codes.

Every write lands in the data macros one cycle after it leaves the execute stage or the last float stage. The
forward network covers that cycle, so no read and write of one macro address in one cycle is relied upon.

FLUSH
~~~~~

A FLUSH waits until the hazard table and the pipeline are empty. The bank then walks its 128 indices, evicts every
dirty line, clears every valid bit, and reports ``rt_flush`` once every eviction has been accepted by its link.

Latency
-------

The table follows an integer atomic that hits alone, from the edge that accepts the request (edge 1) to the edge
after which ``ret_valid`` is high.

===== ======== ==============================================================
Edge  Level    Step
===== ======== ==============================================================
1     top      Request register and descriptor read
2     top      Bounds of the eight lanes, partial byte addresses
3     top      Byte addresses, banks and half-line grouping
4     top      Crossbar into the bank's queue, whose output drives ``xb_``
5     bank     Input register
6     bank     Hazard check, tag and data macro reads
7     bank     Tag compare, word select, operand register
8     bank     ALU result register, which drives the ``rt_`` port
9     top      Return collector
10    top      Return register, ``ret_valid``
===== ======== ==============================================================

An integer atomic that hits therefore takes 10 cycles and a float atomic 12, against the limit of 14. An integer
atomic that executes two cycles after a float atomic in the same bank, or two cycles after an integer atomic that
returned this way, returns from the last float stage and takes 12.

Throughput
----------

================================== ================================= ==========================================
Target                             Limit                             What sets it
================================== ================================= ==========================================
8-lane stores to distinct lines    2 cycles                          ``LANES`` texels a cycle through the pack,
                                                                     one line write per bank per cycle
Independent atomics                4 a cycle, on lines that hit, for eight lanes a cycle into the crossbar, one
                                   any mix of the 13 atomic codes    atomic per bank per cycle
Same-address integer atomics       1 a cycle                         the one-cycle ALU forward
Same-address float atomics         1 in 3                            the three-stage float unit
Atomic latency, hit, no contention 14                                the pipeline above
================================== ================================= ==========================================

The testbench's workload run measures each figure in steady state, from request 32 to request 32+N of a
back-to-back stream with N of at least 128. Stores are counted at acceptance and atomics at return. The store and
independent-atomic streams include image rows and image columns, at a power-of-two pitch and at widths of 1,280,
1,920, 2,560 and 3,840 texels. An atomic row stream puts its lanes on distinct lines (x a multiple of 8). The
independent-atomic stream repeats a working set of rows and eight-row column segments that stays in the banks.
The latency is the worst count from the accepting edge to ``ret_valid`` over integer and float atomics that hit
alone.

Memories
--------

All 21 macros are 1R1W register files with a bit-masked write, behind the wrappers ``sau_ram_64x64`` and
``sau_ram_128x64``. A read returns data after the clock edge that samples the address. The kit ships these macros
with a typical timing view only and no usable Verilog model, so the project provides its own models, and every
timing figure through a macro carries a 10% derate and is an estimate.

Clocking, reset and scan
------------------------

``clk`` enters on the west edge. Each partition's tree starts at its ``clk`` pin, and the top's tree balances the
partitions' insertion delay, taken from their timing views, against the top's own registers and ``u_desc``.

``rst_n`` passes two registers at the top before it fans out, and each partition registers it once more. Every
flip-flop is a mux-D scan flip-flop with a synchronous reset, since the kit's scan flip-flops have no asynchronous
reset. Registers that hold only data have no reset. Clock gates are ICG cells behind ``sau_clock_gate``, with the
test enable on ``scan_en``, and gate every register group of 16 bits or more that has a load enable.

The top has 18 scan chains, two through the pack and three through each bank. The top's own flip-flops are too
many for four chains of at most 3,000, so chains 0 to 3 hold only top flip-flops and each of chains 4 to 17 runs
through its partition's chain first and then through a segment of top flip-flops. The flow balances the chains from the
flip-flop counts at placement.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with their power pins on M6. The top has its own rails and
straps and an M8 and M9 mesh over the whole die that reaches the partitions' M6 pins through M7. The static
IR-drop limit of 3% is shared out as 2% at the top and 1% in each partition, with 2.5 mW for each SRAM macro.
