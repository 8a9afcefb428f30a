Scan enable tree at placement
=============================

The first placement of the bank on its own RTL reported the scan enable as its worst path by far. Repair started
at -2,320 ps and stopped at -164 ps, with 5,973 endpoints failing, all on SE pins:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_table.entry_compare[352]$_DFF_P_
                         670.0  670.0 v input external delay
       3    4.1   12.8   33.2  737.3 v load_slew889/Y (BUFx12f_ASAP7_75t_L)
      ...   (12 buffers in series)
      95  111.2   70.2   52.4 1203.4 v load_slew702/Y (BUFx24_ASAP7_75t_L)
                        -67.5 1073.5   library setup time
                       -164.1   slack (VIOLATED)

Cause
-----

The flow first kept the functional SDC's ``set_case_analysis 0`` on ``scan_en``. Repair skips a net that case
analysis holds constant, so the 6,166 SE pins hung on one unbuffered net. Freeing ``scan_en`` let repair buffer
it, but then its paths were timed at the functional period. They are no functional paths: sign-off holds
``scan_en`` constant in ``func`` and times it in ``shift`` at 10 ns. Repair spent its effort on a 12-deep chain of
slew buffers and left the real paths behind.

Fix
---

The flow reads the functional SDC, frees ``scan_en``, and sets a false path from it (``read_flow_constraints``
in ``flow/lib/open.tcl``). Repair then buffers the net for slew and capacitance only, and the committed SDCs keep
their case analysis.

Both runs placed the same bank netlist.

============================ ============ ============
Bank placement               WNS (ps)     TNS (ps)
============================ ============ ============
scan_en timed in func        -164.1       -669,632
scan_en false in the flow    -4.9         -72.5
============================ ============ ============

Not covered: the scan enable tree is not timed at all until shift mode is run with a built clock tree, which
comes with the clock tree stage.
