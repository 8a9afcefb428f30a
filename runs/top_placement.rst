Top-level placement
===================

The top was placed five times on the same partition outlines. Each run changed one thing that the run before it
showed, and the table gives the figures at placement (placement parasitics, ideal clock) and with the
parasitics of a global route that is not kept.

Run 2: partition clock tree arcs
--------------------------------

Every path into a partition failed by up to 492 ps:

::

   Startpoint: l2_3_rsp_id[1] (input port clocked by clk)
   Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
                         1141.0 ^ u_bank3/clk (sau_bank)
                -598.5  542.5   macro clock tree delay
                -360.1  182.3   library setup time
                        -491.8   slack (VIOLATED)

The partition's timing model, written from its placed database, carried ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of 453 to 2,092 ps: the delay of its still unbuffered clock net. The views stage now
drops these arcs until the partition has a tree.

Run 3: congestion in the spine
------------------------------

With the arcs gone the top met -134 ps at placement, but global routing overflowed 10,956 times and the routed
estimate fell to -1,207 ps, on nets of 70 fF between the merge and the four bank queues. The 27 um band held the
merge and the collector, and the queues (8,400 flip-flops) went to the spine. The band was raised to 54 um, and
the pack's pins were moved above the banks so that their wires could run on M7.

Run 4: cells in the pack channel
--------------------------------

Placement met (+1.6 ps), but overflow rose to 22,022. Binned by place, it lay over ``u_bank0`` (13,695), over
``u_pack`` (5,106), in the pack channel (1,943), in the strip (651) and in the spine (505). About 570 of the cells
on the pack's pins sat in the pack channel's rows, and most others in the spine's north end. Their wires had to run
east to west across the bank and the pack, which offer no track below M7. The cells on the pack's pins are now kept
in an inclusive region over the band east of the spine, so their wires go straight up on M7. Cutting the pack
channel's rows instead stopped the power grid (PDN-0179, a channel without rails).

========= ======================================== ========== ========== ============= ===========
Run       Change                                   WNS (ps)   TNS (ps)   Routed WNS    Overflow
========= ======================================== ========== ========== ============= ===========
1         banks below the band in MX               MPL-0005   stopped    not run       not run
2         all banks R0, 27 um band                 -491.8     -212,869   not read      8,693
3         clock tree arcs dropped from the views   -134.1     -5,826     -1,206.5      10,956
4         54 um band, pack pins above the banks    +1.6       0          -601.1        22,022
5         pack's cells gathered in the band        see below  see below  see below     see below
========= ======================================== ========== ========== ============= ===========

Not covered: the top has no port buffers in the east strip yet, its clock tree is not built, and every figure
rests on the partitions' placement-stage timing views with the register files' typical-only Liberty (estimates).
