Bank clock tree trial
=====================

The clock tree stage (``flow/lib/cts.tcl`` with ``flow/sau_bank/clock.tcl``) was run once on the placed bank to
try the register-file handling before the stage joins the flow. The register files' clock pins are taken off
``clk`` while the tree is built, because the builder otherwise puts them on a tree of their own.

The first attempt hung all ten register-file clock pins (``rclk`` and ``wclk`` of five macros) on the one leaf
net nearest to them. That leaf then broke the slew limit and clocked the macros 607 ps after the root, against
151 ps at the clock gates:

::

   Clock clk
     607.1 source latency u_tag.u_macro/rclk ^
    -150.9 target latency u_execute.u_execute_gate.u_icg/CLK ^
   u_lookup.same_write$_DFF_P_/CLK       320.00  480.13 -160.13 (VIOLATED)
   worst slack max -170.1

The second attempt gives each register file its own buffer, of the leaf buffer's master, fed from the nearest
leaf buffer's input, so the macro is clocked like the flip-flops of that leaf.

=============================== ============ ============ ================== ============
Register-file clocks            WNS (ps)     TNS (ps)     Macro latency (ps) Hold buffers
=============================== ============ ============ ================== ============
all on the nearest leaf net     -170.1       -69,933      607                3,091
a buffer beside the leaf buffer -23.9        -99.2        452                2,197
=============================== ============ ============ ================== ============

The remaining worst paths run from ``u_tag.u_macro`` into the enables of the link's clock gates
(``u_link.u_skid_gate``, ``u_link.u_port_gate``), because the clock gates sit about 300 ps earlier in the tree
than the registers and the macros.

Not covered: the tree is judged with placement parasitics only, hold is repaired in ``func`` mode with
``scan_en`` free (shift-mode hold is not checked), and the stage has not been run on the pack or the top.
