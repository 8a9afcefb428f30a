Placement of every level
========================

Every level was built with ``make flow`` from the same scripts: synthesis, floorplan, taps, power grid, global
placement with scan stitching, then repair and detailed placement. Timing is at SS with scan flip-flops, clock
gates, 5% derates, 35 ps setup uncertainty and an ideal clock. The routed estimate comes from a global route
that is not kept. Pictures: ``sau_bank_place.png``, ``sau_pack_place.png`` and ``sau_place.png`` (flip-flops
blue, logic green, buffers orange, clock gates yellow, register files grey, partitions purple).

=========== ======== ============= ========== ========== ============== ========== ==========
Level       Cells    Utilization   WNS (ps)   TNS (ps)   Routed WNS     Hold (ps)  Overflow
=========== ======== ============= ========== ========== ============== ========== ==========
sau_bank    23,667   55.2%         -2.4       -3.9       -54.6          -6.3       0
sau_pack    26,670   57.7%         +47.2      0          -0.9           -7.4       0
sau         54,628   34.7%         -0.0       -0.0       -289.3         -32.7      1,467
=========== ======== ============= ========== ========== ============== ========== ==========

Hold is shown before any hold repair, which comes with the clock tree.

Bank
----

The worst paths start at the same-word forward select and end in the float unit's first stage and the integer
result register. With the routed estimate, ``u_execute.execute_forward$_DFF_P_`` reaches
``u_execute.u_float.stage1_sticky$_DFF_P_`` through 22 cells and arrives at 1,166.5 ps:

::

   Endpoint                                                        Required  Actual   Slack
   u_execute.u_float.stage1_sticky$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1111.9    1166.5   -54.6 (VIOLATED)
   u_execute.u_float.stage1_direct_value[15]$_DFF_P_/D             1116.7    1160.6   -43.9 (VIOLATED)
   u_execute.u_float.stage1_direct_value[13]$_DFF_P_/D             1116.8    1159.8   -43.0 (VIOLATED)

The forward select drives about 50 loads through three buffers before the operand multiplexer, and the float
unit's alignment and sticky logic follows in the same cycle.

Pack
----

The pack meets timing at placement. Its worst routed path runs from a format register
(``g_lane[0].u_lane.format_a[1]$_DFF_P_``, which flat synthesis shares between the lanes) into
``g_lane[0].u_lane.g_channel[1].u_channel.g_srgb_threshold.entry[7]$_DFF_P_``, 20 cells deep, at -0.9 ps.

Top
---

The top meets timing at placement. The routed estimate fails on long wires that repair sized against placement
parasitics: an INVx1 drives ``u_bank0/xb_addr[28]`` from ``g_queue[0].u_queue.head_address[28]$_DFF_P_`` over a
net of 65 fF (737 ps), and one net keeps a slew of 514 ps against the 320 ps limit. Repair after global routing
is the next stage's work.

::

   Endpoint                              Required  Actual   Slack
   u_bank0/xb_addr[28] (sau_bank)        1046.5    1335.8   -289.3 (VIOLATED)
   u_bank0/xb_addr[16] (sau_bank)        1043.8    1269.2   -225.4 (VIOLATED)
   u_bank0/xb_addr[24] (sau_bank)        1046.1    1234.6   -188.5 (VIOLATED)
   g_queue[1].u_queue.head_data[13]$_DFF_P_/D       1111.0    1153.5    -42.5 (VIOLATED)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1103992        261256           23.66%             6 /  1 / 354
   M3             1465372        489286           33.39%             1 /  7 / 642
   M4             1113011        147053           13.21%             6 /  0 / 240
   M5             1085438        232818           21.45%             0 /  7 / 66
   M6              760436         36453            4.79%             3 /  0 / 122
   M7              756904         61119            8.07%             0 /  2 / 43
   Total          6285153       1227985           19.54%            16 / 17 / 1467

Not covered: the clock tree, hold repair, detailed routing and DRC. Figures through the register files rest on
their typical-only Liberty with a 10% derate and are estimates.
