Bank orientation at the top
===========================

The first top floorplan placed ``u_bank0`` and ``u_bank1`` in R0 and the two banks below the crossbar band in MX,
so that every bank's register files would lie on the side away from the band. Macro placement stopped at the
first mirrored bank:

::

   [ERROR MPL-0005] Couldn't align pin u_bank3/l2_req_data[152] from the RightWayOnGridOnly layer M6 with the
   track-grid.

Cause
-----

A bank's pins sit on its own M4 tracks (pitch 0.048 um, offset 0.012 um) and M6 tracks (pitch 0.064 um, offset
0.016 um). Mirrored about its x axis, a pin at height y lands at y0 + H - y, which meets the top's M6 tracks only
if y0 + H is 0.032 um modulo 0.064 um, and the M4 tracks only if y0 + H is 0.024 um modulo 0.048 um. No origin
meets both, because the two offsets are not mirror images on their common period of 0.192 um.

Fix
---

Every bank is placed in R0, which the floorplan allows, and each partition's origin is rounded up to the common
period of its pin layers' tracks: 0.192 um in y for the banks (M4 and M6) and 0.144 um in x for the pack (M3 and
M5). The channels between banks grow from 2.7 um to at most 2.9 um, and the die grows by 0.54 um to
376.38 um.

============== ============================================ =================
Top floorplan  Orientations of ``u_bank0`` to ``u_bank3``   Macro placement
============== ============================================ =================
first          R0, R0, MX, MX                               MPL-0005
second         R0, R0, R0, R0                               placed
============== ============================================ =================

Not covered: a bank whose register files face the band could shorten some top routes. The floorplan check holds
the orientations to R0 or MX either way.
