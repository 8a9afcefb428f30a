Top clock tree trials
=====================

The top's clock tree was first built on the placed top of run top-7, against bank timing views written from the
bank's clock-tree stage (placement parasitics) and the pack's placement views, which carry no insertion delay.
The bank's view gives its ``clk`` pin an insertion delay of 367 ps (rise) at SS, and the tree builder balances
the top's flip-flops against it, so 141 delay buffers went into the top's trunks.

::

   Clock clk
     838.2 source latency g_queue[0].u_queue.head_data[65]$_DFF_P_/CLK ^
    -256.3 target latency u_bank0/clk ^
   g_queue[0].u_queue.g_entry[7].u_entry_gate.u_icg/ENA   1509.5 1858.5 -349.0 (VIOLATED)
   u_route.u_stage_gate.u_icg/ENA                          1460.4 1800.2 -339.8 (VIOLATED)
   tns max -63148.8
   tns min -288353.9

Every one of the 40 worst endpoints is a clock-gate enable. A gate's clock pin sits above its own subtree, so it
is clocked 100 to 290 ps before the flip-flops that drive its enable. Two paths set the figure. One runs from
``u_bank2/xb_ready`` (706 ps after the bank's clock pin, 367 ps of which is the bank's own tree) through the
queue's pop credit and the issue stage's room check into every queue entry's gate. The other runs from
``issue_op`` through about 20 gates (1 ns at SS) of the issue and route logic into the route stage's gate.

Three changes were tried.

======================================================= ========= =========== =====================================
Trial                                                   WNS (ps)  TNS (ps)    Outcome
======================================================= ========= =========== =====================================
stock tree, after ``repair_design``                     -349.0    -63,399     kept
gates over 48 sinks cloned by location (215 clones)     -489.1    -71,713     dropped: the enable nets grew long
setup repair of the worst endpoint, 20 passes           -238.6    -61,915     not ended after 16 minutes
issue and queues without the bank's pop credit (RTL)    n/a       n/a         dropped: store cycles 2.016 (2.000)
======================================================= ========= =========== =====================================

The clone trial put each clone at the centre of its sinks, which made the gated subtrees shallower (the gates'
clock pins came about 100 ps later), but each enable then fanned out to up to 16 clones across the spine, and the
buffered enable net lost more than the tree gained. The RTL trial took the bank's ready out of the issue decision
by counting an entry that a bank takes as free only from the next cycle. The workload then measured 2.016 cycles
a store (2.008 in the rates run) against the limit of 2.000, so it was not taken.

The flow therefore builds the stock tree at the top, repairs slews and hold after it, and leaves setup at the top
unrepaired after the tree (``flow/sau/setup.tcl``). The top's setup misses stand in the pending list with these
two paths as their cause. Closing them needs RTL work in the issue stage, such as a registered stall for the
route and address stages, and a bank view with less insertion delay.

Not covered: these trials ran on placement parasitics and on the bank's clock-tree view, not its routed one.
