Floorplan
=========

Gouveia-SAU is a die of 220.536 x 393.39 um, about twice as tall as wide (1.78). Requests enter and returns
leave on the west edge, the four L2 links leave on the east edge, and a 30 x 30 um keep-out fills the north-east
corner. The top's own logic sits in a spine along the west edge. The pack fills a north band beside the keep-out,
and the four banks stand in a column against the east edge, with plain channels between them. The flow in
``flow/`` builds every level from these numbers, and ``scripts/check_floorplan.tcl`` holds each placed level to
them.

Regions
-------

Coordinates are in um from the die's south-west corner. Every level has a core margin of 1.08 um (four rows).

========================= ================================ ========================= ===========
Region                    x                                y                         Orientation
========================= ================================ ========================= ===========
``u_pack``                1.152 to 158.184                 351.72 to 392.22          R0
Keep-out                  190.536 to 220.536               363.39 to 393.39
``u_bank0``               82.188 to 216.216                262.08 to 346.32          R0
``u_bank1``               82.188 to 216.216                175.104 to 259.344        R0
``u_bank2``               82.188 to 216.216                88.128 to 172.368         R0
``u_bank3``               82.188 to 216.216                1.152 to 85.392           R0
Spine                     1.08 to 82.188                   1.08 to 351.72
``u_desc``                69.828 to 78.188                 159.744 to 187.744        R0
Port buffer strip         216.216 to 219.456               1.08 to 346.32
========================= ================================ ========================= ===========

The channels between partitions are plain, with no rows: 2.74 um between banks, 5.4 um between the pack and
``u_bank0``, and 32.35 um of the top's rows between the pack and the keep-out. Rows within 1.35 um of a
partition's north or south edge are cut, so the bank channels hold no cells. The pack channel keeps 2.7 um of
rows, because the power grid cannot bridge a channel without rails (PDN-0179). ``u_bank0`` lies wholly below the
keep-out, so every east-edge pin lies below it as well.

Every bank is placed in R0, so it keeps its ``xb_`` and ``rt_`` pins on its west edge and its ``l2_`` pins on
its east edge. Mirrored about its x axis (MX), a bank's M4 and M6 pins cannot both meet the top's tracks,
because the two layers' track offsets are not mirror images on their common period of 0.192 um. Each bank's
origin lies on that period, and the pack's on the 0.144 um period of M3 and M5, so that every partition pin
lies on a top-level track. This rounding makes the bank channels up to 0.2 um wider than 2.7 um.

The top's own logic is placed freely in the spine. The merge, the issue stage and the four bank queues form one
cluster, which the placer keeps in the middle of the spine, between the request pins and the pack. A queue's worst
paths at placement run from the merge through the queue's bypass into its head register, so each head stays near
that cluster, and its crossbar wires, whose budget has more room, run along the spine to its bank. In run
top-outline the heads of queues 0 to 2 landed beside their own banks, and queue 3's wires ran about 160 um south to
``u_bank3``. ``u_desc`` stands against the spine's east side, level with the channel between ``u_bank1`` and
``u_bank2``.

Bank partition
--------------

The bank is 134.028 x 84.24 um. Its five register files stand in one row along the north edge of the core, so
their rows are cut once and the south part of the bank is free for logic.

=========== =========== ============= ==============================================================
Macro       Orientation x (um)        Pins face
=========== =========== ============= ==============================================================
``u_tag``   R0          27.08         west, towards the pipeline control beside the west pins
``u_data0`` MY          39.44         east, into the first data channel
``u_data1`` R0          59.80         west, into the first data channel
``u_data2`` MY          72.16         east, into the second data channel
``u_data3`` R0          92.52         west, into the second data channel
=========== =========== ============= ==============================================================

The data macros face each other in pairs across 12 um channels that hold the word select and the ALU, and stand
back to back with 4 um between pairs. The 26 um west of ``u_tag`` hold the input stage and the pipeline control,
and the 32 um east of ``u_data3`` hold the L2 link registers beside the ``l2_`` pins. Each macro has a 2 um halo
in which rows are cut. The macros keep their places when the bank grows taller, since they are placed against
the north edge of the core, and the added rows lie below them.

A data macro has about 210 signal pins on its 33.6 um west edge, so a pair sends about 420 wires out of its
channel. M3 and M5 give 48.6 vertical tracks per um, and at 70% usable tracks the wires need 12.3 um, which sets
the channel at 12 um.

Pack partition
--------------

The pack is 157.032 x 40.5 um and has no macros. All its 1,045 pins lie on its south edge, on M3 and M5,
between 1 um and 80 um from its west end. That stretch lies wholly above the top's spine,
so the top routes the pack's wires south through the spine and never has to cross a bank, whose M1 to M6 offer
no track. The stretch is cut into one part per lane (17.75 um each at four lanes)
with an 8 um part for the clock, reset, scan and shared control pins in the middle, so that each lane's logic
gathers above its own texel pins. The 79 um offer about 1,280 places at three tracks on M3 and M5 (16.2 per um).

Pins
----

============ ============================================ ======= ================================================
Level        Pins                                         Edge    Layers
============ ============================================ ======= ================================================
``sau``      ``req_*``, ``ret_*``, ``clk``, ``rst_n``,    west    M4, M6; within 75 um of the die's middle
             ``scan_*``                                           (98.7 to 248.7)
``sau``      ``l2_B_*``                                   east    M4, M6; beside ``u_bankB``
``sau_bank`` ``xb_*``, ``rt_*``, ``clk``, ``rst_n``,      west    M4, M6
             ``scan_*``
``sau_bank`` ``l2_*``                                     east    M4, M6
``sau_pack`` every pin                                    south   M3, M5; 1 to 80 um from the west end
============ ============================================ ======= ================================================

Pins stand at least three tracks apart. Within its edge, each pin is placed against a first placement of the
cells. The top's 1,625 west pins need 134 um at three tracks on both layers (6.9 pins per um on M4 and 5.2 on M6),
so they fit in the 150 um around the middle of the die. An L2 link has 580 pins on its bank's 84 um, which M4
and M6 offer about 1,020 places for.

Keep-out
--------

The keep-out is a hard placement blockage and a routing obstruction on each of M1 to M7. The power grid leaves
M1 to M7 out of it, and only the M8 and M9 mesh crosses it. The top's hand-off abstract leaves M1 to M7 open over
the keep-out, so that the cluster can place its process monitor there and reach it.

Routing layers
--------------

Partitions route signals on M2 to M6 and have their power pins on M6. The top routes signals on M2 to M7, with
clock nets on M4 and above. M8 and M9 carry power only. A partition blocks M1 to M6, so only M7, which runs north
to south, crosses it. Every east-to-west route therefore uses the spine or a channel, and the pack's
wires run south through the spine. With the pack's pins above the banks, its wires would have needed east-west
runs across ``u_bank0`` to reach the top's cells in the spine, and global routing overflowed 22,022 times there
(see the run records). With a 50 um spine, 475 of the pack's pins still lay east of it, and their wires had to
turn west through the 5.4 um pack channel (12,813 overflows). With the spine as wide as the pin span, global
routing has no overflow.

Clocking
--------

``clk`` enters the top on the west edge at y = 248.7 um (run top-18), the north end of the pin stretch around
the band. Each partition has its own tree from its ``clk`` pin, and the top's tree drives those pins, its own
flip-flops and clock gates, and ``u_desc``. Clock gates are the RTL's ``sau_clock_gate`` instances (ICGx1) and
stay in place through synthesis. Every level builds its tree in ``flow/LEVEL/clock.tcl`` with BUFx4 to BUFx12
(LVT) and clustered leaves, and estimates clock wires on M5.

=============== ===================== ============================================================
Sink            Position (um)         Distance from the top's ``clk`` pin
=============== ===================== ============================================================
``u_bank0/clk`` 82.23, 356.17         183 um
``u_bank1/clk`` 82.23, 280.14         107 um
``u_bank2/clk`` 82.23, 147.47         190 um
``u_bank3/clk`` 82.23, 71.44          266 um
``u_pack/clk``  44.08, 364.50         154 um
=============== ===================== ============================================================

The builder treats clock gates and partition pins alike as sinks with their own insertion delay, and for a
partition it takes the mean of the longest rising and falling tree paths of its view (bank view at SS: 345.9 and
379.3 ps). The partition's registers lie between its shortest and longest paths (240.3 to 345.9 ps), so with the
partitions on its tree the builder put about 20 delay buffers ahead of the top's own flip-flops, which sat 645 to
771 ps after the root at SS, about 110 ps after the banks' registers (run top-11; run top-15 the same).

The top therefore takes its partitions off the clock while the builder makes its own tree, as it does the
register files, and taps each partition's ``clk`` pin from that tree afterwards. Each pin gets a BUFx12 just
outside the partition's halo beside the pin, fed from the tree net that brings the partition's register midpoint
(the pin's arrival plus the mean of its view's shortest and longest tree paths) nearest the mean clock arrival
of the top's own flip-flops. The script ranks the tree's buffers by a rough estimate of the pin's arrival, times
the eight best with wire parasitics estimated from placement, and keeps the nearest. The earliest nets of the
tree, the root buffer's output and the first delay buffers, reach the bank pins in 168 to 208 ps, 20 to 60 ps
after the target, so the banks' registers end up a little after the top's own, which the paths from the top into
the banks (the pass-through L2 inputs, the queues' records) gain from. Run top-16 (``flow/sau/clock.tcl``):

============================ ============================= =====================================
Tree at SS, estimated wires  Run top-15 (builder balances)  Run top-16 (partitions tapped)
============================ ============================= =====================================
Top's own flip-flops, mean   about 710 ps                   478.0 ps
Bank ``clk`` pins            285 to 300 ps                  188.4 to 207.9 ps
Banks' register mid - own    about -110 ps                  +3.5 to +23.0 ps; pack +3.6 ps
Setup after global routing   -74.0 ps (TNS -839.2 ps)       -8.8 ps (TNS -26.8 ps)
Hold after global routing    +0.7 ps at FF                  -13.2 ps at FF (two L2 inputs of u_bank0)
============================ ============================= =====================================

The register files are taken off the clock while the tree is built, because the builder would otherwise put them
on a tree of their own that clocks them well ahead of the flip-flops. Each then gets a buffer beside the nearest
leaf buffer of the flip-flops' tree, fed from that leaf buffer's input.

After the tree, every clock net whose flip-flops spread over more than 50 um is split into groups of at most
25 um, each behind a BUFx8 at its centre. The builder hangs the flip-flops of a gated branch straight on its
last-level buffers, and where they lie in clumps, as queue 0's entries do along the spine, such a net reached
ten flip-flops over 90 um and broke the 60 ps clock slew limit at TT.

Inside the bank the tree starts at the ``clk`` pin in the bank's north-west corner (0.04, 70.28), 109 um from the
flip-flops' centroid (69.6, 31.3). On bank-11's placement its flip-flops sit 323 to 367 ps after that pin at SS
(mean 345), and its clock gates 172 to 254 ps (tree only, see the clock structure record). With the pin on the
west edge at y = 31 um they came 24 ps earlier, which is the one change of the bank's tree that gained in the
trials. Place the bank's ``clk`` pin there when its outline changes next.

The port registers' balance is mended after routing. The builder's gated return branch (the registers behind
``u_collector.u_return_gate``) came out about 70 ps before the mean arrival of the top's registers at SS in run
top-19, over the 58.8 ps that the requirements allow a port register. The top's clock ECO (``flow/sau/clock_eco.tcl``,
described in the flow document, "Timing ECO") delays such branches by swapping their clock buffers from LVT to
RVT, which keeps every wire. The better place for it is the tree stage, where a delay can be planned with the
branch; that would rebuild the top from its tree, and it has not been done.

Run ``make clock-report`` to print, for every level's clock tree database at SS and TT, the flip-flops' earliest,
mean and latest clock arrival after the root, the clock gates' and the register files' arrivals, the worst clock
pin slew, and at the top each partition's registers (its pin's arrival plus its view's tree paths) against the
top's own mean. ``CLOCK_STAGE`` picks another stage's database. The report fails on a missing database or view,
a root net without a tree, or flip-flops without a clock arrival, and ``make clock-report-catches`` shows each
of these on a copy of the bank's tree.

Power grid
----------

Every level has M1 and M2 rails and M5 and M6 straps, and the partitions' power pins are their M6 straps. The top
adds vertical M7 straps over the whole die, which reach the partitions' M6 pins through V6, and an M8 and M9 mesh
above them. Pitches are given from one strap of a rail to the next strap of the same rail.

=============== ================= ================== ========== =========================================
Layer           Level             Width (um)         Pitch (um) Use
=============== ================= ================== ========== =========================================
M1, M2          every level       0.018              0.54       rails on every row
M5              every level       0.12               5.4        vertical straps, joined to the M2 rails
M6              every level       0.288              5.4        horizontal straps; partitions' power pins
M4 to M5        every level       (macro pins)                  register-file rails joined from M5
M7              top               0.544              2.7        vertical straps over the whole die,
                                                                joined to the partitions' M6 pins
M8              top               1.6                10.8       horizontal mesh
M9              top               1.6                10.8       vertical mesh, with the top's power pins
=============== ================= ================== ========== =========================================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the default arrays break
the via spacing rules of the kit.

Supply pins
~~~~~~~~~~~

The cluster feeds the unit only on its M9 straps, from a grid of its own that lands on them in rows. Each rail has
a row every 43.2 um, and the VDD and VSS rows alternate, 21.6 um apart. The top's supply pins mark the landings: a
1.6 x 1.6 um pin on every M9 strap where it crosses the M8 strap of its own rail nearest to the row, so that the
via stack under the landing is complete. No pin lies in the keep-out. In run top-18, VDD has 180 pins and VSS
178, in nine rows each. The cluster must land on every pin, and the drop of its own grid up to the pins is
outside the unit's budget. ``flow/sau/power_pins.tcl`` makes the pins after the grid is built.

Sizing
~~~~~~

The top's share of the drop is 2% of 0.7 V, 14 mV on each rail. Run top-13 drew 190 mW at TT on the workload:
39.9 mW in each bank, 11.6 mW in the pack, 7.2 mW in the register file (4.7 mW from its Liberty and the 2.5 mW
that the specification allows for each SRAM macro) and 11.6 mW in the top's own cells, or 271 mA on each rail.

The IR-drop analysis feeds each partition's current into the top's grid at the middle of each of the partition's
M6 pin straps. A bank's 57 mA therefore enters at 13 points on each rail, all on one vertical line through the
bank's middle (x = 149.2 um), 4.4 mA at each. From there it runs along the 0.288 um M6 strap (1.32 ohm/um) to the
nearest M7 strap of its rail. The bank's real current enters along the whole of each strap, so this is
pessimistic, but it is the figure that sign-off judges. With M7 at a 10.8 um pitch the nearest straps were 3.9 and
6.9 um away, which by that count alone cost about 14.5 mV, more than the share. The M7 pitch is therefore 2.7 um,
so that the run is at most 1.35 um. The M7 width is already the widest in the kit's M7 width table (0.544 um), and
1.6 um M8 and M9 straps passed the DRC deck at sign-off, so only the pitches changed. The pitch of M8 and M9 was
halved to 10.8 um, which shortens the M7 runs to the M8 straps and the M9 runs to the pins.

=================================== ==================== ======== ======== =====================================
Grid (M7 / M8 and M9 pitch, um)     Feed                 VDD (%)  VSS (%)  Source
=================================== ==================== ======== ======== =====================================
10.8 / 21.6                         whole M9 straps      4.14     3.88     sign-off of run top-13
10.8 / 21.6                         pins in rows         4.71     4.52     sign-off on run power-1
10.8 / 10.8                         pins in rows         3.72     3.37     estimate on run power-2
5.4 / 10.8                          pins in rows         2.28              estimate on run power-2
2.7 / 10.8                          pins in rows         1.63     1.73     estimate on run power-2
2.7 / 10.8                          pins in rows         1.63     1.73     sign-off on run power-3
=================================== ==================== ======== ======== =====================================

The estimates use the same analysis, resistances and powers as the sign-off check, and on the databases of runs
top-13 and power-1 they repeated sign-off's figures. The run records describe runs power-1 and power-2. The worst
spot of every grid is a bank's middle line, and the register file in the spine is the next.

The M7 straps take 35.5% of M7's tracks, which leaves global routing 516,000 um of M7 resource where the former
mesh left 813,000. On run top-13's placement the top's M7 demand then filled 18.9% of it (13.0% before), with no
overflow on any layer.

The drop at a bank's middle line depends on where the M7 straps fall against it, but little at this pitch. With
the straps shifted by half their pitch, the estimate on VDD was 1.59%.

Sizes and margins
-----------------

Utilization counts standard cells, taps, repair buffers and clock cells over the rows that macros, halos and
blockages leave free. The targets hold for the routed database. The clock tree stage adds port buffers, the clock
tree and hold buffers after placement, so each outline is sized from the routed databases of runs bank-11 and
pack-11, class by class. To repeat the table, run ``scripts/report_physical.tcl`` on a routed database with
``FLOW_REFERENCE_ODB`` set to the placed one.

================== ========== ========== ============= ========== ==========
Cell class (um2)   Bank,      Bank,      Bank, chains  Pack,      Pack,
                   placed     routed     grouped       placed     routed
================== ========== ========== ============= ========== ==========
Logic, flip-flops  3,667.9    3,668.2    3,668.2       3,069.1    3,069.1
Taps, end caps     50.2       50.2       50.2          19.4       19.4
Tie cells          3.2        3.2        3.2           0.0        0.0
Slew and cap       221.7      223.2      222.2         95.8       95.8
repair
Port buffers       0          69.9       69.9          0          76.1
Clock tree         0          245.1      245.1         0          110.1
Hold buffers       0          413.1      136.6         0          77.0
Setup repair       0.2        2.5        2.2           0          0.2
Total              3,943.1    4,675.5    4,397.6       3,184.4    3,447.8
================== ========== ========== ============= ========== ==========

The routed columns are taken on the global-routed databases, which detailed routing leaves unchanged. The
grouped column is bank-11's global placement taken again through placement, the clock tree and global routing
with each scan chain grouped by clock gate (see the run records). Before grouping, 2,830 of the bank's 4,048 hold
buffers sat on scan paths between flip-flops under different clock gates, where the clock derates of both
branches below their split get no reconvergence credit. Most of the rest sit behind the crossbar and L2 inputs,
whose minimum input delay is 0.

**Bank.** The grouped bank routes with 4,398 um2 of cells (run bank-grouped). Taken from synthesis at a first
outline of 134.028 x 85.32 um (8,740 um2 of rows, run bank-outline-85), the bank reached 4,340 um2 after the clock
tree, and global routing adds about 6 um2 of hold buffers (run bank-grouped). The RTL adds about 340 flip-flops (a
328-bit skid entry in the input stage and a few duplicated outputs), which the outline allows for with 210 um2: 124
um2 of SDFHx1, 30 um2 for the skid entry's select, and the shares that the other classes take of each flip-flop
today (clock tree 13 um2, slew repair 9 um2, hold buffers on the input paths up to 33 um2). The routed bank is then
expected at 4,556 um2, and at 53% the rows must offer 8,596 um2. The macros stand against the north edge of the
core, so every added row is a full row of 131.868 x 0.27 um (35.6 um2), which sets the core at 82.08 um (304 rows)
and the bank at 134.028 x 84.24 um.

Taken from synthesis at that outline (run bank-outline), the bank has 8,614 um2 of rows, placed 3,929 um2 (45.6%)
and reached 4,408 um2 after the clock tree (51.2%), with setup +1.1 ps at SS and hold +5.0 ps at FF. Global routing
took it to 4,417 um2 (51.3%), with setup -0.1 ps at SS, hold +5.0 ps at FF and no overflow, so the routed bank is
expected at 53.7% once the RTL grows. Timing-driven global placement repaired between 148 and 222 um2 of slew in
the three bank runs, which moves the result by up to 0.9 points. Without grouped chains it would route at about 57%
once the RTL grows.

**Pack.** The pack's routed area falls by about 17 um2 with grouped chains, two thirds of the 25.8 um2 of hold
buffers on its scan paths, to about 3,430 um2. At 58% the rows must offer 5,914 um2, and each row of the 154.872 um
core offers 41.8 um2, so the pack takes ten more rows than pack-11. Its core becomes 38.34 um tall (142 rows) and
the pack 157.032 x 40.5 um, with 5,938 um2 of rows. Taken from synthesis at that outline (run pack-outline), the
pack placed 3,184 um2 (53.6%) and reached 3,421 um2 after the clock tree (57.6%), with 52 um2 of hold buffers where
pack-11 had 77 um2. Global routing took it to 3,423 um2 (57.6%), with setup +1.4 ps at SS, hold +5.4 ps at FF and
no overflow.

**Placed targets.** The floorplan check and the physical report hold a placed partition to its routed target less
the expected growth: 46% for the bank (4,090 um2 of 8,614 um2 once the RTL grows) and 54% for the pack, each within
2.5 points.

**Die.** The width is the spine (81.108 um), a bank (134.028 um), the strip (3.24 um) and two core margins,
220.536 um. The spine is as wide as the pack's pin span, so that no pack wire has to run east to west above a
bank. The height is four banks, three bank channels of 2.736 um (each bank's origin rounded up onto the 0.192 um
period), the 5.4 um pack channel, the pack and the core margins, which reach 393.3 um, rounded up to a whole row
at 393.39 um. The die then covers 86,757 um2, against the goal of at most 105,000 um2.

**Spine.** The top's own logic measured 9,061 um2 at synthesis with 17,488 flip-flops (7,457 um2 and 13,452
flip-flops before the bank queues grew to 16 entries; the placement figures below are of that smaller design). In run top-11 the placer
left the 54 um crossbar band between ``u_bank1`` and ``u_bank2`` nearly empty and drew the merge, the queues and
the collector into the spine, toward the request pins and the pack. The band is therefore gone. On this die the
top's logic took 9,003 um2 at placement, 29.3% of the 30,713 um2 of rows that the partitions leave (run
top-outline), against 23.2% with the band. The top has no utilization target of its own; the floorplan check holds
it between 20% and 60%.

**Strip.** The 2,320 L2 port buffers, which the flow does not insert yet, will take about 460 um2, which
3.24 um of rows along 345 um hold at about 41%.

Port budgets, version 1
-----------------------

Every budget is an external delay counted from the mean clock arrival, in ps of the 1,176 ps period. The top's
port budgets are the specification's. A partition's budget is the time that the top spends outside the
partition on the longest route to any of the four banks, or to the pack, and the partition keeps the rest.

The top's share is the launching register's clock-to-output, the top's logic at the far end where there is
some, 1.5 times the delay of a buffered route of the route's length (for detours, congestion and layer
assignment), and 30 ps for the difference between the levels' clock arrivals. A buffered route, measured in
OpenROAD at SS with the kit's wire RC and 5% derate, arrives 136 ps after the clock edge over 100 um, 195 ps over
200 um, 240 ps over 250 um and 267 ps over 300 um, of which about 60 ps are the clock-to-output.

=================== ================= ========= ============================================= =========
Ports               Route             Length    Top's share                                   Budget
=================== ================= ========= ============================================= =========
bank ``xb_*`` in,   crossbar band to  200 um    60 + 140 (12-entry queue select) + 203 + 30   440
``rst_n``           ``u_bank3`` or
                    ``u_bank0``
bank ``xb_ready``,  bank to the band  200 um    203 + 240 (collector and queue logic)         500
``rt_*`` out                                    + 20 (setup) + 30
bank ``l2_*``       bank to the east  4 um      640 + 25 (port buffer) + 15                   680
in and out          edge
bank ``scan_en``,   west edge to the  200 um    470 + 203 + 30                                700
``scan_in`` in      bank
bank ``scan_out``   bank to the west  200 um    530 + 203 + 30                                770
out                 edge
pack ``pk_in_*``,   spine to the      250 um    60 + 100 (lane select) + 270 + 30             460
``rst_n`` in        pack's south edge
pack ``pk_out_*``   pack to the band  250 um    270 + 250 (merge and queue write)             570
out                                             + 20 + 30
pack ``scan_en``,   west edge to the  250 um    470 + 270 + 30                                770
``scan_in`` in      pack
pack ``scan_out``   pack to the west  250 um    530 + 270 + 30                                830
out                 edge
=================== ================= ========= ============================================= =========

In shift mode every partition port has 4,500 ps each way: the top's 4,000 ps and up to 500 ps of route. The
bank's set serves all four instances with no exception. A flat run with extracted parasitics at both levels will
rebudget the set once, as the specification asks.

Version 1 was derived on the floorplan that still had a crossbar band between ``u_bank1`` and ``u_bank2``. The
merge, queues and collector that the band was sized for now sit in the middle of the spine, so the routes that
the table names keep about the same lengths. Version 1 was also derived while the top's queue still read
``xb_ready`` through its pop logic. Since the top now
samples ``xb_ready`` in a register of its own (see the interface document, section "Partition ports"), the
top's share of that output is only the route, the register's setup and the clock difference, about 253 ps, and
the 500 ps budget is larger than the path needs. Version 1 keeps it, and version 2 takes the share from flat
timing. The path from that register to the queue's pop, the room check and the entry gates lies wholly inside
the top and is timed there.

Port budgets, version 2
-----------------------

Version 2 is version 1 rebudgeted once, from flat timing of run top-16: the top with its four banks and the pack
expanded, on each level's final netlist and sign-off's extracted parasitics, both modes, setup at SS and hold at
SS and FF (``runs/sixth_pass.rst``, section "Flat timing of top-16"; the paths below come from a probe of the same
sessions, ``runs/seventh_pass.rst``). The flow and sign-off read version 2 as ``constraints/sau_bank_func.sdc``
and ``constraints/sau_bank_shift.sdc``; version 1 stays beside it as ``constraints/sau_bank_v1_func.sdc`` and
``constraints/sau_bank_v1_shift.sdc``, and the hand-off ships both. The pack's set is unchanged: its pins passed
flat timing with 114 ps or more.

**Two misses of top-13, from their paths.** Top-13's flat run read -148.8 ps of setup on ``u_bank3``'s L2 inputs
and -24.6 ps of hold on ``u_bank2``'s return outputs. Its databases are no longer kept, so the reading rests on
its recorded clock arrivals (``runs/clock_structure.rst``, "Top clock balance"): the top's own flip-flops sat at
645 to 771 ps, behind about 20 delay buffers, and the banks' registers at 540 to 655 ps. Every top port budget
counts from the top register nearest the top's mean arrival, so the L2 inputs arrived 640 ps after a clock edge
that reached the top about 50 to 150 ps later than the bank registers that capture them: setup lost that much.
The return outputs leave bank registers clocked early and are captured by the top's collector registers clocked
late, so hold lost the same difference, less the short return route. Neither was a budget fault: the top's tree
taps the partitions' ``clk`` pins since run top-16 (section "Clocking"), the banks' registers sit 3.5 to 23.0 ps
after the top's mean, and the same groups read -6.9 ps of setup and +52.1 ps of hold.

**What flat timing of top-16 leaves.** Each group below gives the worst slack through the pins of any of the
four banks, setup at SS and hold at FF, in ``func``; ``shift`` reads the same hold and over 5,300 ps of setup.

==================== ======= ========= ========= ================================================================
Ports                Version Setup     Hold      Version 2 and reason
                     1
==================== ======= ========= ========= ================================================================
``xb_*`` in,         440     +125.5    +42.9     440 / 0, unchanged: both sides have room
``rst_n``
``xb_ready`` out     500     +602.4    +87.3     500 / 0, unchanged
``rt_*`` out         500     -26.3     +52.1     500 / 0, unchanged. The one miss (``u_bank0/rt_entry[2]``) is
                                                 the top's share: the bank's register sends the bit 173 ps after
                                                 its clock, and the top's path to a collector clock gate takes
                                                 704 ps and the gate's 72 ps setup, from a gate clocked 218 ps
                                                 before the bank's register. The top's ECO repairs it
``l2_rsp_data`` in   680     +72.6     +2.6      680 / 0, unchanged: the top's hold margin covers it
``l2_req_ready``,    680     -6.9      -9.4      **720 / -30**: see below
``l2_rsp_valid``,
``l2_rsp_id`` in
``l2_*`` out         680     +177.2    +72.2     680 / 0, unchanged
``scan_*``           700,    +127.8    +51.4     unchanged
                     770
==================== ======= ========= ========= ================================================================

**The link's control inputs.** These pins reach, inside the bank, both the long path into ``response_live`` and
the link's skid and port clock gates (setup) and the short path into ``response_id`` and ``skid_valid`` (hold),
all of them registers behind the link's head gate. The bank alone passed them with +18.7 ps of setup and
+8.7 ps of hold on version 1, and flat timing missed both:

- Setup, ``u_bank3/l2_rsp_id[2]`` at SS, -6.9 ps. The port budget counts from the top's reference register
  (``u_collector...stored[23]``), whose clock arrives late at 468.0 ps; the capturing ``response_live`` is
  clocked early at 426.6 ps (the bank's pin at 154.0 ps and 272.6 ps inside it, through the head gate). The two
  clock paths part at the clock port, so this pair loses 41.4 ps that the bank's own run, counting from its own
  mean register, does not see. The top's strip took 88.2 ps where version 1 allowed 40: its hold repair had put
  an HB4 delay cell of 86.2 ps there, because the view's hold on the same pin was short. On
  ``u_bank0/l2_rsp_id[1]`` the same two causes (33.9 ps of clock, and an HB2 cell of 47.0 ps in a strip of
  74.8 ps) give -5.5 ps.
- Hold, ``u_bank3/l2_rsp_id[1]`` at FF, -9.4 ps. The reference register's clock arrives early at 243.7 ps and
  the capturing ``response_id[1]`` late at 303.8 ps, 60 ps later, and the top's shortest strip (port and one
  buffer) takes 13.4 ps. The bank alone had this pin at +10.9 ps, and ``l2_req_ready`` (-9.2 ps flat) at
  +16.9 ps.

So version 2 asks the bank for the window that the top needs on these pins: 40 ps less for setup (720 ps: the 34 to
41 ps by which the capturing registers are clocked before the top's reference register, with a strip of a port
buffer and wire, about 28 ps, inside version 1's 40 ps), and 30 ps more for hold (-30 ps: flat timing read 20.3 and
26.1 ps less than the bank's own hold slack on these pins, and a few ps are left to spare). The bank can give both,
because the setup paths and the hold paths from these pins end at different registers (``response_live`` and the
link's clock gates; ``response_id``, ``tail_id``, ``tail_live`` and ``skid_valid``). With the hold window in the
bank, the top needs no delay cells on these strips, which returns their setup as well. In ``shift`` mode only the
hold budget changes, since setup has 4,500 ps.

Run bank-18 built the bank on version 2 (``runs/seventh_pass.rst``). The resizer's hold repair left one miss that
version 2 made: ``l2_rsp_id[3]``'s port buffer drives both ``u_link.tail_id[3]`` (hold -43.0 ps at FF) and the
long path into ``response_live``, and the resizer weighs a hold buffer against the driver's setup slack. The flow
now puts delay cells at the load pins of such misses (the flow document, "Clock tree"). Bank-18's
sign-off passed setup (+15.7 ps at SS) and hold (+0.5 ps at FF) in both modes, and failed one flip-flop
clock pin's slew at TT, which the bank's clock-net split now mends: run bank-19 on version 2 gave **SIGNOFF PASS
sau_bank** (setup +16.7 ps, hold +1.9 ps). No top has been built on a version-2 bank yet, so flat timing on
version 2 is still to come.

The top keeps its own margins on the same paths, in its ECO (``flow/sau/eco.tcl``): the link inputs are timed
20 ps later and 8 ps earlier than the top's constraints say.

Scan chains
-----------

Every flip-flop is swapped to its SDFH twin after synthesis, with SE on ``scan_en``, and the chains are stitched
by location after global placement. A level's flip-flops are cut into slabs along its longer axis, one slab per
chain, and each slab is walked in 5.4 um bands in alternate directions. The chains invert at every SDFH, because
the scan flip-flops have only a QN output.

The top's own logic has 17,488 flip-flops, which four chains cannot hold within the 3,000 limit. The top therefore
keeps chains 0 to 3 for its own flip-flops and puts a segment of its flip-flops behind every partition chain
(``scan_in[k]``, partition chain, top segment, ``scan_out[k]``), sized so that all 18 chains come out about
equally long. A partition's ``scan_in`` pins therefore stay on the top's ``scan_in`` ports, as in the RTL. The
partitions' chain lengths come from their own stitching, kept with their views.

======== ============================ =================================================
Chains   Path                         Flip-flops
======== ============================ =================================================
0 to 3   top only                     2,615 each
4, 5     ``u_pack``, top segment      1,040 or 1,041 in the pack and 1,557 to 1,575 in the top
6 to 17  ``u_bankB``, top segment     2,289 to 2,291 in the bank and 324 to 326 in the top
======== ============================ =================================================

Building
--------

Run ``make flow`` to build every level, or ``make sau_bank``, ``make sau_pack`` and ``make sau`` for one level. A
level's stages are synthesis, floorplan, tap cells, power grid, global placement and placement, and each leaves a
database in ``build/flow/LEVEL/`` (``synth.v``, ``floorplan.odb``, ``tap.odb``, ``pdn.odb``,
``global_place.odb``, ``place.odb``). Make restarts from the first stage whose scripts, settings or constraints
changed. A partition's ``views/`` folder holds the abstract and the slow-corner timing model that the top reads,
so the top waits for both partitions. Use ``make -j2`` at most, because a partition's job runs seven threads and
the top's fourteen (see the flow document, section "Threads").
``make pictures`` draws each placed level into ``runs/LEVEL_place.png``.

``make ci-flow`` takes the bank through global placement and fails on an unconstrained endpoint or output, a
constraint that matches nothing, an illegal macro or an unconnected supply, in both modes, and then runs the
floorplan check on the globally placed bank. In shift mode OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so the gate sets aside the endpoints whose fan-in starts at a register behind a clock
gate, prints their number, and fails on any other. ``make check-floorplan`` runs
``scripts/check_floorplan.tcl`` on every placed level. ``make ci-gate-catches`` and
``make check-floorplan-catches`` feed both checks the bad inputs in ``tests/cases/`` and pass only when each is
caught.
