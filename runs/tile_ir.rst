==============
IR drop of the tile
==============

The first whole sign-off run of the tile (tile-6) passed every check but the IR drop, which stood at 1.51% on VDD and
1.52% on VSS against the tile's share of 1.0%. Both worst points were the record memories::

  fail drop/VDD: 1.5121 % (at most 1), 10.6 mV at u_pool.g_macro[0].u_records.u_macro (105.164, 91.488)
  fail drop/VSS: 1.5201 % (at most 1), 10.6 mV at u_pool.g_macro[0].u_records.u_macro (105.164, 91.104)

The rest of the tile stayed under 2.3 mV, the coefficient banks and the output ring included. A ``fakeram7_64x28`` is
only 14.6 um wide, and its supply pins are M4 bars across it. With M5 straps every 5.4 um, just two VDD straps crossed
each memory, so its 1 mW came down through few vias. The big memories are crossed by three times as many.

tile-7 puts the M5 straps at 2.7 um, and the same check (``signoff run --only ir``) then read 0.80% (5.6 mV). The M5
straps take 14% of the layer's tracks instead of 7%, and the tile still routes with no marker.

.. list-table::
   :header-rows: 1

   * - run
     - M5 strap pitch
     - worst drop
   * - tile-6
     - 5.4 um
     - 1.52% (10.6 mV)
   * - tile-7
     - 2.7 um
     - 0.80% (5.6 mV)
