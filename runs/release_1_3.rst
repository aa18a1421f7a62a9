=================
Release 1.3 run
=================

Release 1.3 holds four builds: release 1.0 (tile-9 and top-17), release 1.1 (tile-x8-1 and top-x8-6) and release 1.2,
the 1.0 GHz grade (tile-1g-2 and top-1g-8), all three unchanged, and the grade's low-power revision (tile-lp-3 and
top-lp-2). One fresh clone of commit ``8b6ed0dd77030840b110ca6841f2fb5fec0eb169`` ran them all from 02:06 to 03:35 UTC
on 2026-12-22, with an empty HOME and its own empty ``build/``, lying beside the locked limits, so that the ``lock``
check compared them at both levels of the revision. Later commits change only documents, records and the memory power
record's generator.

The script ran ``make macros`` first and then two jobs side by side, each make call on its own build folder:
``make signoff-1g-lp SIGNOFF_FLAGS=--release`` followed by the revision's hand-off and its bad input, and the rebuild
of releases 1.0, 1.1 and 1.2 one after another (``make final-top views-top`` with no variant, ``VARIANT=x8`` and
``VARIANT=x8_1g``). After both it ran ``make VARIANT=x8_1g_lp pins-against-x8 pins-against-x8-bad`` and took the hashes
below. The continuous-integration set ran on another clean clone of the same commit at the same time.

The low-power revision
======================

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``final-tile``, ``views-tile``, ``final-top``, ``views-top``
     - pass
     - 128 s, 25 s, 270 s, 34 s
   * - ``signoff-tile``: ``signoff run signoff/t1_tile_1g_lp.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` 18 of 18, goals 3 of 3 (power among them)
     - 838 s
   * - ``signoff-top``: ``signoff run signoff/fergana_t1_x8_1g_lp.toml --release``
     - SIGNOFF PASS, 30 passed, ``levels`` 1 of 1, ``record`` 35 of 35, goals 4 of 4 (power and the mixed-size load among
       them)
     - 3,302 s
   * - ``flat-timing``, ``flat-timing-bad``
     - pass (functional SS +37.5 ps setup, FF +6.8 ps hold); the bad input failed as it must
     - 56 s, 20 s
   * - ``scan-tile``, ``scan-top``, ``scan-tile-bad``
     - pass, flop order included, on the tile's 2 chains and the top's 18; the bad inputs failed as they must
     - 69 s, 159 s, 178 s
   * - ``reset-x-tile``, ``reset-x-top`` and their faults
     - pass; the faults failed as they must
     - 6 s, 23 s, 8 s, 29 s
   * - ``latency-final``, ``latency-final-bad``
     - pass (2 cycles); the bad inputs failed as they must
     - 6 s, 19 s
   * - ``targets``, ``targets-bad``
     - ``TARGETS PASS: 23 items``; the bad inputs failed as they must
     - 3 s, 11 s
   * - ``check-tile``, ``check-top``
     - ``FLOORPLAN PASS`` at both levels
     - 5 s, 12 s
   * - ``scan-enable-final``, ``scan-enable-final-bad``
     - pass, at most 64 enables a net in both final layouts and the memory gates' test enable tied low; the joined
       enables failed as they must
     - 17 s, 9 s
   * - ``memory-hold``, ``memory-hold-bad``
     - pass, 192 hold buffers in front of the memories against the bound of 451; the lower bound failed as it must
     - 2 s, 5 s
   * - ``make signoff-1g-lp`` as a whole
     - 25 passed, 0 failed
     - 5,234 s
   * - ``make VARIANT=x8_1g_lp handoff``
     - pass, ``HANDOFF TIMING PASS`` and ``SUPPLY PINS PASS``
     - 58 s
   * - ``make VARIANT=x8_1g_lp handoff-bad``
     - pass; the read-back of the cut clock failed as it must
     - 10 s
   * - ``make VARIANT=x8_1g_lp pins-against-x8``, ``pins-against-x8-bad``
     - pass, all 359 tile and 282 top signal pins of the hand-off abstracts on release 1.1's edge, layer and place in
       order; the moved pin failed as it must
     - not timed

The clone's layouts of the revision have the same hashes as those of the working tree that the sign-off records came
from (tile netlist ``0ee06b11``, top netlist ``464b58f8``, tile DEF ``137d5ed3`` and GDS ``308cbea5``, top DEF
``66b12437`` and GDS ``b89b554c``), so they rebuild bit for bit at eight threads.

Releases 1.0, 1.1 and 1.2
=========================

The three rebuilt from the RTL in 385 s, 504 s and 453 s, beside the revision's first stages and sign-off. Every
netlist, final DEF and GDS has the hash of its release, so the figures and sign-off of the three releases hold unchanged
and their sign-off was not run again.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0
     - release 1.1
     - release 1.2
   * - tile netlist
     - ``58823210``
     - ``58823210``
     - ``e9af1f2e``
   * - top netlist
     - ``6ad411e9``
     - ``cd668e80``
     - ``0e2bf4fc``
   * - tile DEF
     - ``22135f73``
     - ``6e6b7502``
     - ``af677f78``
   * - tile GDS
     - ``dbf686b2``
     - ``21125d15``
     - ``cc0cfced``
   * - top DEF
     - ``e6f0a9b8``
     - ``718e98c4``
     - ``79815884``
   * - top GDS
     - ``d366d96f``
     - ``970f97d0``
     - ``16ec172b``

The first eight hex digits of each SHA-256 are given. The columns equal those of the release 1.2 run.

Continuous integration
======================

``.ci/run`` on a clean clone of the same commit with an empty HOME passed all 25 steps in 1,861 s, beside this run (load
1.2 before and 12.6 after, about 19 during).

Not run
=======

The whole sign-off runs and hand-offs of releases 1.0 to 1.2 were not run again, since every hash above is equal.
