Buffered route delay for the port budgets
=========================================

The partition budgets of version 1 need the delay of a top-level route of a given length. Two DFFHQNx1
flip-flops (LVT) were placed a fixed distance apart in an otherwise empty 400 x 20 um block, the net
between them was repaired with ``repair_design`` and ``repair_timing -setup`` against a 100 ps clock, and the
arrival at the receiving D pin was read with ``report_checks``. The corner is SS with the kit's average signal
wire RC (``setRC.tcl``), a 5% late derate, and LVT and RVT cells allowed.

========= ======================== ====================== =========
Length    Arrival, unbuffered (ps) Arrival, buffered (ps) Buffers
========= ======================== ====================== =========
50 um     110.5                    95.3                   0
100 um    172.2                    135.6                  0
150 um    241.3                    165.8                  1
200 um    318.0                    194.8                  1
250 um    403.2                    240.0                  1
300 um    497.6                    267.2                  2
========= ======================== ====================== =========

Each arrival includes the launching flip-flop's clock-to-output of about 60 ps. The floorplan document takes the
route's own delay as the buffered arrival less 60 ps (135 ps at 200 um, 180 ps at 250 um) and multiplies it by
1.5 for detours, congestion and layer assignment.

Not covered: routing on a real layer stack (the kit's average RC stands for every layer), crosstalk, and clock
skew between the levels, which the budgets cover with a separate 30 ps.
