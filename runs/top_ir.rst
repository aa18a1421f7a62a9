=============
IR drop of the top
=============

The first whole sign-off run of the top (top-16) read a static drop of 10.74% on VDD and 9.11% on VSS, against the top's
share of 2.0% (``ir`` check, 204 mW)::

  fail drop/VDD: 10.742 % (at most 2), 75.2 mV at g_tile[2].u_tile (358.047, 68.165)
  fail drop/VSS: 9.11 % (at most 2), 63.8 mV at g_tile[2].u_tile (358.047, 68.005)

Even the top's own cells in the die's corners were 50 mV down, so the loss lay in the mesh that every path shares, not in
one tile's connection. The mesh then had one M8 and one M9 strap pair every 43.2 um, 1.6 um wide, and one M7 pair every
21.6 um. M9 has about 0.4 ohm a square in the sign-off's extraction, so 1.6 um of it carries about 0.25 ohm per um, and a
bump's 10 mA crossed up to 20 um of it to the next M8 strap. The rules forbid M8 and M9 wider than 2 um, so the straps
could only come closer.

top-17 has M8 and M9 pairs every 6.4 um and M7 pairs every 10.8 um, and each bump now feeds every M9 strap of its rail
under its 16 um pad, at three points each (186 points a rail instead of 84). The same check
(``signoff run --only ir``) then read:

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9 pitch
     - M7 pitch
     - VDD
     - VSS
   * - top-16
     - 43.2 um
     - 21.6 um
     - 10.74% (75.2 mV)
     - 9.11% (63.8 mV)
   * - top-17
     - 6.4 um
     - 10.8 um
     - 1.10% (7.7 mV)
     - 1.09% (7.6 mV)

With the tile's 0.80% the two levels add to 1.90% of the 3% for each rail. Setup at the top moved from +48.7 ps to
+76.9 ps and hold stayed at +10.0 ps after the rebuild, with no router marker.
