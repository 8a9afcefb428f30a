Top-level placement
===================

The top was placed seven times on the same partition outlines. Each run changed one thing that the run before it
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
east to west across the bank and the pack, which offer no track below M7.

Run 5: the pack's cells held in the band
----------------------------------------

The 1,114 cells on the pack's pins were put in an inclusive region over the band east of the spine, so that their
wires would go straight up on M7 over the banks. The band's M3 then overflowed 30,296 times (42,747 in all), and
placement fell to -68.8 ps. The region was removed. Cutting the pack channel's rows, tried on the way, stopped
the power grid instead (PDN-0179, a channel without rails).

Run 6: the pack's pins above the spine
--------------------------------------

The pack's pins were moved to the first 80 um of its south edge, above the spine and the west end of
``u_bank0``, so that the top routes them south through the spine and never across a bank. Overflow fell to
1,806 and the routed estimate to -30.1 ps. The floorplan as first planned routed the pack's wires on M7 over
``u_bank0`` and ``u_bank1`` to the band; with the top's cells on those wires in the spine, that plan needs
east-west tracks that the banks do not have.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1104493        255178           23.10%             6 /  1 / 404
   M3             1465372        483419           32.99%             1 /  8 / 910
   M4             1113011        144340           12.97%             4 /  0 / 205
   M5             1085438        232055           21.38%             0 /  6 / 72
   M6              760436         35121            4.62%             4 /  0 / 172
   M7              756904         61934            8.18%             0 /  2 / 43
   Total          6285654       1212047           19.28%            15 / 17 / 1806

========= ======================================== ========== ========== ============= ===========
Run       Change                                   WNS (ps)   TNS (ps)   Routed WNS    Overflow
========= ======================================== ========== ========== ============= ===========
1         banks below the band in MX               MPL-0005   stopped    not run       not run
2         all banks R0, 27 um band                 -491.8     -212,869   not read      8,693
3         clock tree arcs dropped from the views   -134.1     -5,826     -1,206.5      10,956
4         54 um band, pack pins above the banks    +1.6       0          -601.1        22,022
5         pack's cells held in the band            -68.8      -1,215     -1,103.0      42,747
6         pack's pins above the spine              -2.6       -7.7       -30.1         1,806
7         repair kept off the barred cells         -0.0       -0.0       -289.3        1,467
========= ======================================== ========== ========== ============= ===========

Run 7 is the final build of every level with ``make flow``. Repair had used an HB1xp67 delay cell on the scan
enable in run 6, which the floorplan check caught (an SE pin off ``scan_en`` through a cell that is no buffer), so
repair now takes the same barred cells as synthesis. The routed estimate of run 7 fails on a few long wires that
repair sized against placement parasitics (an INVx1 on 65 fF into ``u_bank0/xb_addr[28]``).

The remaining worst paths are in the top's RTL. With global-route parasitics, ``issue_op[0]$_DFF_P_`` reaches
``atomic_rank[7]$_DFFE_PP_`` through 22 cells (1,143 ps), and the descriptor line sums (``desc_line_sum[*]``)
come next at -28 ps. At placement the worst path runs from ``u_bank0`` (``xb_ready``) into
``g_queue[0].u_queue.head_data[*]``.

Not covered: the top has no port buffers in the east strip yet, its clock tree is not built, and every figure
rests on the partitions' placement-stage timing views with the register files' typical-only Liberty (estimates).
