Interface
=========

Gouveia-SAU has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``. Every port is sampled or
driven on the rising edge of ``clk``. A transfer on a valid/ready port takes place at a rising edge at which
valid and ready are both high and ``rst_n`` is high. A sender holds valid and the payload stable until the
transfer. Every ready output of the design is driven by a register.

Top-level ports
---------------

The request and return ports are on the west edge and the four L2 links on the east edge. ``B`` is the bank
number, 0 to 3. Budgets are external delays in ``func`` mode, in ps of the 1,176 ps period. In ``shift`` mode every
port has 4,000 ps each way.

==================== ===== ======= ====== ==================================================================
Port                 Dir   Bits    Budget Description
==================== ===== ======= ====== ==================================================================
``clk``              in    1              Core clock, 850 MHz
``rst_n``            in    1       470    Synchronous reset, active low
``req_valid``        in    1       470    Request valid
``req_ready``        out   1       530    Request accepted at this edge if valid
``req_op``           in    4       470    Operation code (table below)
``req_mask``         in    8       470    Lane mask, bit ``i`` for lane ``i``
``req_desc``         in    6       470    Descriptor index
``req_tag``          in    10      470    Tag, returned unchanged with the response
``req_addr``         in    256     470    Lane ``i`` in bits ``32i+31:32i``, as ``{y[15:0], x[15:0]}`` in texels
``req_data``         in    1024    470    Lane ``i`` in bits ``128i+127:128i``, an RGBA32F texel
``ret_valid``        out   1       530    Response valid
``ret_ready``        in    1       470    Response accepted at this edge if valid
``ret_tag``          out   10      530    Tag of the request
``ret_mask``         out   8       530    Lanes whose atomic executed
``ret_data``         out   256     530    Lane ``i`` in bits ``32i+31:32i``, the word's prior value
``l2_B_req_valid``   out   1       640    L2 request valid
``l2_B_req_ready``   in    1       640    L2 request accepted
``l2_B_req_write``   out   1       640    High for an eviction, low for a fill request
``l2_B_req_addr``    out   27      640    Line address, byte address bits 31:5
``l2_B_req_mask``    out   32      640    Eviction byte mask, zero for a fill request
``l2_B_req_data``    out   256     640    Eviction data; for a fill request bits 3:0 hold the fill's entry
``l2_B_rsp_valid``   in    1       640    Fill response valid
``l2_B_rsp_ready``   out   1       640    Fill response accepted
``l2_B_rsp_id``      in    4       640    Entry of the fill request being answered
``l2_B_rsp_data``    in    256     640    The whole line
``scan_en``          in    1       470    Scan shift enable, low in functional operation
``scan_in``          in    18      470    Scan chain inputs
``scan_out``         out   18      530    Scan chain outputs
==================== ===== ======= ====== ==================================================================

Byte ``k`` of a 256-bit line or a 128-bit texel is bits ``8k+7:8k``, and byte ``k`` of a line lies at byte address
``32*line + k``. Byte ``k`` of a packed texel is written to the texel's byte address plus ``k``.

Operations
----------

====== ========== ===========================================================================================
Code   Name       Effect on each active lane
====== ========== ===========================================================================================
0      STORE      Converts the texel to the descriptor's format and writes it
1      CONFIG     Writes bits 63:0 of lane 0's data into descriptor entry ``req_desc``; lanes are ignored
2      FLUSH      Writes every dirty line back to the L2 and invalidates every line
3      IADD       ``old + operand``, modulo 2^32
4      SMIN       Smaller as signed 32-bit integers
5      SMAX       Larger as signed 32-bit integers
6      UMIN       Smaller as unsigned 32-bit integers
7      UMAX       Larger as unsigned 32-bit integers
8      AND        Bitwise AND
9      OR         Bitwise OR
10     XOR        Bitwise exclusive OR
11     XCHG       Writes the operand
12     CMPXCHG    Writes the operand if ``old`` equals the compare value bit for bit
13     FADD       Float sum, as defined in the specification
14     FMIN       Float minimum, as defined in the specification
15     FMAX       Float maximum, as defined in the specification
====== ========== ===========================================================================================

A lane is active when its ``req_mask`` bit is set. An atomic's operand is bits 31:0 of the lane's data, and the
compare value of CMPXCHG is bits 63:32. The word of an atomic lane is the 32-bit word at the lane's byte address.

Every atomic request and every FLUSH gets exactly one response, and STORE and CONFIG get none. Responses leave in
request order. An atomic response carries, for each lane, the word's value just before that lane took effect,
with its ``ret_mask`` bit set. A lane that is inactive, out of bounds, or whose descriptor format is not R32 does
not execute and returns zero with its ``ret_mask`` bit clear. The FLUSH response has ``ret_mask`` and ``ret_data``
zero, and leaves only when every line that was dirty when the FLUSH was accepted has been accepted by its L2 link.

Descriptors
-----------

The descriptor table has 64 entries of 64 bits, written only by CONFIG.

======= ================== ==========================================================================
Bits    Field              Meaning
======= ================== ==========================================================================
3:0     ``format``         Texel format (table below)
27:4    ``base``           Byte address bits 31:8 of texel (0, 0)
39:28   ``pitch``          Row pitch in 32-byte units
51:40   ``width_m1``       Width minus one, in texels
63:52   ``height_m1``      Height minus one, in texels
======= ================== ==========================================================================

A lane with address ``{y, x}`` is in bounds when ``x <= width_m1`` and ``y <= height_m1`` and the format is not
reserved. Its byte address is ``base*256 + y*pitch*32 + x*texel_bytes``, modulo 2^32.

====== ===================== ============ ===================================================================
Code   Format                Texel bytes  Packed bits of the stored texel
====== ===================== ============ ===================================================================
0      R32                   4            R in 31:0, bit for bit
1      RGBA32                16           R 31:0, G 63:32, B 95:64, A 127:96, bit for bit
2      RGBA16_FLOAT          8            R 15:0, G 31:16, B 47:32, A 63:48
3      RGBA8_UNORM           4            R 7:0, G 15:8, B 23:16, A 31:24
4      RGBA8_SNORM           4            as RGBA8_UNORM, two's complement codes
5      RGBA8_SRGB            4            as RGBA8_UNORM, R, G and B sRGB-encoded
6      RGB10A2_UNORM         4            R 9:0, G 19:10, B 29:20, A 31:30
7      R11G11B10_FLOAT       4            R 10:0, G 21:11, B 31:22
8-15   reserved                           every lane is out of bounds
====== ===================== ============ ===================================================================

The input texel's channels are R in bits 31:0, G in 63:32, B in 95:64 and A in 127:96, each an IEEE binary32
value. The conversions are defined in the specification's section on conversions.

Ordering and shared resources
-----------------------------

The table gives the outcome wherever two requests can meet on one address or one resource. Where it says that
the order is free, a testbench must accept any of the listed outcomes.

================================================= ===================================================================
Case                                              Outcome
================================================= ===================================================================
Two lanes of one request on one word              They take effect in lane order. For STORE the highest active
                                                  lane's bytes remain. For atomics each lane returns the value left
                                                  by the lanes below it.
Two requests on one word, any operations          They take effect in request order, whatever their banks, formats
                                                  or lane numbers.
STORE then atomic on the same word                The atomic returns the stored value (a store of part of the word
                                                  leaves the other bytes as they were).
STORE then FLUSH                                  The stored bytes reach the L2 before the FLUSH response leaves.
CONFIG then any request                           Every request accepted after the CONFIG uses the new entry, also in
                                                  the next cycle.
Requests after a FLUSH                            ``req_ready`` stays low from the FLUSH's acceptance until its
                                                  response has left.
A store of part of a line, then an atomic on      The bank fills the line from the L2 and merges the fill under the
another word of that line                         stored bytes, so the stored bytes win.
Eviction then fill of the same line on one link   The L2 handles a link's requests in order, so the fill returns the
                                                  evicted bytes.
L2 requests of different banks                    The order is free.
Fill responses of one link                        The order is free; ``rsp_id`` names the entry.
When a dirty line is written back                 Free, except that FLUSH writes back every dirty line. Until a FLUSH
                                                  the L2 may hold old data for any line that the unit has written.
Responses of requests that hit different banks    They leave in request order.
A full return collector or a full bank            ``req_ready`` falls; no request is lost or reordered.
================================================= ===================================================================

Reset
-----

The design has one clock domain and one reset. The L2 end of every link must be reset by the same ``rst_n``,
so a reset always resets the unit and its links together, and no fill request sent before a reset is answered
after it.

``rst_n`` must be held low for at least three consecutive edges, because the banks see it through three
registers and the L2 ends, which see it directly, must not leave reset before the banks have entered it.

At every edge at which ``rst_n`` is low, no transfer takes place on any port. ``req_ready`` and ``ret_valid`` are
low after the first such edge, and the L2 outputs (``l2_B_req_valid`` and ``l2_B_rsp_ready``) after the third.
Until then the L2 end, which is already in reset, ignores them. Cached lines, dirty data, outstanding fills and
requests in flight are lost. The descriptor table is not cleared, but its contents are unknown after a reset, so
write every entry that you use again.

After ``rst_n`` rises, each bank clears the valid bit of its 128 lines, one a cycle. ``req_ready`` and every
``l2_B_rsp_ready`` stay low until all four banks have finished, which takes at most 140 cycles. A request
presented in the first cycle after reset is accepted at the first edge at which ``req_ready`` is high.

Scan
----

``scan_en`` selects scan shift. In ``func`` mode it must be low. Chains are stitched by the flow after synthesis,
so in the RTL ``scan_out`` is tied low and ``scan_in`` is unused. Chains 0 to 3 hold top flip-flops only, chains
4 and 5 pass through ``u_pack`` and chains 6 to 17 through ``u_bank0`` to ``u_bank3``, three each, and each
ends with a segment of top flip-flops.

Partition ports
---------------

Each partition registers every input at its boundary and drives every output from a register. The top routes
between partitions with no logic on the partition side.

``sau_bank``
~~~~~~~~~~~~

==================== ===== ====== ========================================================================
Port                 Dir   Bits   Description
==================== ===== ====== ========================================================================
``xb_valid``         in    1      Operation valid
``xb_ready``         out   1      The bank accepts an operation presented in the next cycle
``xb_op``            in    4      0 line write, 2 FLUSH, 3 to 15 the atomic's code
``xb_addr``          in    30     Byte address bits 31:2; bits 4:2 are zero for a line write
``xb_data``          in    256    Line write data, defined only under ``xb_mask``; for an atomic, operand in
                                  31:0 and compare in 63:32, and the bits above are undefined
``xb_mask``          in    32     Byte mask of a line write, zero otherwise
``xb_entry``         in    3      Return collector entry of an atomic or FLUSH
``xb_lane``          in    3      Lane of an atomic
``rt_valid``         out   1      A result is present; the top always accepts it
``rt_flush``         out   1      One-cycle pulse, with ``rt_valid`` low: the FLUSH of entry ``rt_entry`` is done
``rt_entry``         out   3      Return collector entry
``rt_lane``          out   3      Lane of an atomic result
``rt_data``          out   32     The word's prior value
``l2_*``             ..    580    As at the top, without the bank number
``clk``, ``rst_n``   in    2
``scan_en``          in    1
``scan_in``          in    3
``scan_out``         out   3
==================== ===== ====== ========================================================================

``xb_ready`` is a registered grant for the next cycle. An operation is transferred at the edge that ends
cycle ``t+1`` when ``xb_valid`` is high in cycle ``t+1`` and ``xb_ready`` was high in cycle ``t``. The top
samples ``xb_ready`` in a register of its own and pops its queue on that register, so no bank output reaches a
clock gate's enable or the issue stage in the cycle in which it changes. When the bank decides to lower
``xb_ready``, two operations may still be on their way, one transferred at the edge at which ``xb_ready`` falls
and one at the next edge. The bank keeps room for both in two skid entries behind its input register. A bank
that keeps ``xb_ready`` high accepts one operation a cycle.

The bank must accept every operation that arrives under a grant, whatever it is, and it drops an unused code.
The top sends a FLUSH to all four banks, each of which reports ``rt_flush`` once.

The bank drives ``xb_ready``, ``rt_valid``, ``rt_flush``, ``l2_req_valid`` and ``l2_rsp_ready`` low from the first
edge at which its ``rst_n`` is low. The top clears its copy of ``xb_ready`` at the same edge, so the two never
disagree. An operation transferred at that first edge is dropped by both sides, because the top clears its queues at
the same edge and the bank clears its input stage at the next.

Every bank output is driven by a register that drives nothing else but the output's inverter or buffer. Where
the bank's own logic reads the same value (``xb_ready``, ``l2_req_valid`` and ``l2_rsp_ready``), it reads a
second register that holds the same value.

A bank keeps ``a[6:5]`` with each line and hits only when they match too. Within the unit the hash sends each line
to one bank, so two lines that differ only in ``a[6:5]`` never meet in one bank, but the bank's own testbench may
send them, and the second then evicts the first.

``sau_pack``
~~~~~~~~~~~~

``LANES`` is a parameter of ``sau_pack`` and is never overridden.

======================= ===== ============ ======================================================================
Port                    Dir   Bits         Description
======================= ===== ============ ======================================================================
``pk_in_valid``         in    1            A group of texels is present
``pk_in_format``        in    4            Format of every texel of the group
``pk_in_lane_valid``    in    LANES        Texels present in the group
``pk_in_texel``         in    128*LANES    Texel ``i`` in bits ``128i+127:128i``
``pk_out_valid``        out   1            A packed group is present
``pk_out_lane_valid``   out   LANES        Packed texels present
``pk_out_data``         out   128*LANES    Packed texel ``i`` in the low bytes of bits ``128i+127:128i``, the
                                           bytes above its size zero
``clk``, ``rst_n``      in    2
``scan_en``             in    1
``scan_in``             in    2
``scan_out``            out   2
======================= ===== ============ ======================================================================

The pack has no backpressure. A group present on ``pk_in_*`` in cycle ``t`` is present on ``pk_out_*`` in cycle
``t+4``, and the top sends a group only when it has room for the result. A lane whose ``pk_out_lane_valid`` bit is
clear has all 128 data bits zero. A group with a reserved format gives zero data in every lane, with
``pk_out_lane_valid`` equal to the group's ``pk_in_lane_valid``. The pack registers ``rst_n`` once, so it ignores
``pk_in_*`` at an edge at which its ``rst_n`` is low and at the edge after it. ``pk_out_valid`` is low from the
second edge at which its ``rst_n`` is low, and the groups still inside the pack are lost.