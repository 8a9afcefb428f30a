Flat timing of the first pass
=============================

``scripts/flat_timing.sh --source flow`` timed the whole top with every partition expanded: the top's netlist
and estimated parasitics from its global-routed database (run top-8, written by ``estimate_parasitics
-global_routing -spef_file``, with the register files' clock nets renamed as in the final stage), and each
partition's final netlist and extracted parasitics (runs bank-8 and pack-8), the bank's once for each of its
four instances with ``read_spef -path``. Two threads, about seven minutes and 3 GB a session. The top has no
detailed route and no repair after global routing, so its own wires are estimates and unbuffered where repair
would have buffered them.

========= ====== ============ ============= ============ =============
Mode      Corner Setup WNS    Setup failing Hold WNS     Hold failing
========= ====== ============ ============= ============ =============
func      SS     -1,611.0 ps  3,715         -423.1 ps    4,265
func      FF     -809.7 ps    112           -371.6 ps    7,314
shift     SS     +5,113.2 ps  0             -423.1 ps    4,265
shift     FF     +5,499.3 ps  0             -371.6 ps    7,314
========= ====== ============ ============= ============ =============

Worst slack through the bank ports (func, SS, ps):

========= ============= ============= =========== ============= =============
Instance  Crossbar in   Ready out     L2 in       L2 out (hold) Return (hold)
========= ============= ============= =========== ============= =============
u_bank0   -1,611.0      -390.8        -162.2      -7.9          +114.6
u_bank1   +159.4        -450.7        -150.2      +5.8          +96.7
u_bank2   +216.2        -323.1        -191.1      -31.7         -32.2
u_bank3   +155.0        -269.5        -211.9      -51.2         -33.2
========= ============= ============= =========== ============= =============

The worst bank is ``u_bank0``, the one beside the keep-out and farthest from the crossbar band. Its crossbar
inputs miss by 1.6 ns because the queue's head register drives them across two banks on unbuffered wires, which
the skipped repair after global routing would have buffered (at placement the same paths missed by 289 ps before
repair, run top-7). Every bank's ready output misses by 270 to 450 ps: it runs through the issue stage's room
check and stall into the clock-gate enables, the path that the top clock tree trials describe. The L2 inputs
miss by 150 to 212 ps from the east pins through the port buffers to the bank's pins, and the L2 and return
outputs miss hold at FF and SS by up to 58 ps, because the top's clock reaches its own flip-flops 500 to 800 ps
late while the bank views carry only 367 ps of their own. These figures are the data for the one rebudget of
the partition ports.

The run counts as failed. The script checks that each group's worst path by path search is no worse than the
lower bound from the pins' load slacks, and for the ready outputs the search came out up to 8 ps worse, so it
stops with, for example::

   FAIL: setup slack through the xb out pins of u_bank3 is -269.5 ps by path search, below its bound of -261.4 ps

The reports stand as measured; the reason for the 8 ps gap (clock reconvergence credit is the likely one) has not
been found. Not covered: the top's routed netlist and extracted parasitics, which do not exist yet. The worst
hold paths at the top are scan paths between queue entries (-371.6 ps at FF). Hold repair after the tree stopped
at -99.8 ps with placement parasitics, and no repair ran on global-route parasitics.
