Scan shift through the 18 chains
================================

``tests/scan/run.sh`` shifted data through all 18 chains of the top on the netlists written from the
global-routed databases of run top-8 and of the partitions (run bank-7 and pack-7 after global routing), so the
hold buffers that repair put on the scan paths are in the chains. Nets that shared an instance's name (the
register files' clock nets) were renamed first, since Verilator refuses them. Build 316 s with two threads,
simulation 1 s.

::

   scan: chain  partition  segment  inside  length  expected  inside expected  inverting  result
   scan:     0  -             2304       -    2304      2304                -         no  ok
   scan:     4  u_pack        1264    1040    2304      2304             1040         no  ok
   scan:     5  u_pack        1260    1041    2301      2301             1041        yes  ok
   scan:     6  u_bank0        142    2162    2304      2304             2162         no  ok
   scan:     8  u_bank0        144    2160    2304      2304             2160         no  ok
   scan:    17  u_bank3        144    2160    2304      2304             2160         no  ok
   scan: 0011 and random patterns of 2368 bits each checked on every measured chain
   SCAN PASS

Every chain's length equals the flow's count, and both patterns came out unchanged: chains 0 to 3 hold 2,304 of
the top's flip-flops each, chains 4 and 5 run 1,264 and 1,260 top flip-flops into the pack's two chains of 1,040
and 1,041, and chains 6 to 17 run 142 or 144 into a bank's chains of 2,162 or 2,160. ``tests/scan/catches.sh``
failed as it must on the broken copy of the placed top (a cut chain and two crossed chains; see the
verification document).

Not covered: the final routed netlists of the top (not routed in this pass), four-state simulation (the
Verilator run is two-state), and shift timing, which belongs to static timing in ``shift`` mode.
