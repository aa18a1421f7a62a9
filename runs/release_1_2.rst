=================
Release 1.2 run
=================

Release 1.2 holds three builds: release 1.0 (tile-9 and top-17) and release 1.1 (tile-x8-1 and top-x8-6), both
unchanged, and the 1.0 GHz grade (tile-1g-2 and top-1g-8). One fresh clone of commit
``b2dbdb07b3ecd218c34a4d926b1e4c8e2f3a4fa5`` ran them all from 21:34 to 22:47 UTC on 2026-12-21, with an empty HOME and
its own empty ``build/``, lying beside the locked limits, so that the ``lock`` check compared them (3 of 3 items at both
levels of the grade). Later commits of the release change only documents.

The script ran ``make macros`` first and then three jobs side by side, each make call on its own build folder:
``make signoff-1g SIGNOFF_FLAGS=--release`` followed by the grade's hand-off, ``make final-top views-top`` for release
1.0 and ``make VARIANT=x8 final-top views-top`` for release 1.1. After all three it ran
``make VARIANT=x8_1g pins-against-x8 pins-against-x8-bad`` and took the hashes below.

The 1.0 GHz grade
=================

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``final-tile``, ``views-tile``, ``final-top``, ``views-top``
     - pass
     - 81 s, 17 s, 173 s, 17 s
   * - ``signoff-tile``: ``signoff run signoff/t1_tile_1g.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` 18 of 18, goals 2 of 2
     - 715 s
   * - ``signoff-top``: ``signoff run signoff/fergana_t1_x8_1g.toml --release``
     - SIGNOFF PASS, 30 passed, ``levels`` 1 of 1, ``record`` 35 of 35, goals 3 of 3 (the mixed-size load among them)
     - 2,868 s
   * - ``flat-timing``, ``flat-timing-bad``
     - pass (functional SS +6.2 ps setup, FF +8.4 ps hold); the bad input failed as it must
     - 49 s, 16 s
   * - ``scan-tile``, ``scan-top``, ``scan-tile-bad``
     - pass, flop order included, on the tile's 2 chains and the top's 18; the bad inputs failed as they must
     - 16 s, 130 s, 45 s
   * - ``reset-x-tile``, ``reset-x-top`` and their faults
     - pass; the faults failed as they must
     - 5 s, 15 s, 8 s, 23 s
   * - ``latency-final``, ``latency-final-bad``
     - pass; the bad input failed as it must
     - 6 s, 19 s
   * - ``targets``, ``targets-bad``
     - ``TARGETS PASS: 23 items``; the bad inputs failed as they must
     - 3 s, 12 s
   * - ``check-tile``, ``check-top``
     - ``FLOORPLAN PASS`` at both levels
     - 5 s, 12 s
   * - ``scan-enable-final``, ``scan-enable-final-bad``
     - pass, at most 64 enables a net in both final layouts; the joined enables failed as they must
     - 18 s, 10 s
   * - ``make signoff-1g`` as a whole
     - 23 passed, 0 failed
     - 4,263 s
   * - ``make VARIANT=x8_1g handoff``
     - pass, ``HANDOFF TIMING PASS`` and ``SUPPLY PINS PASS``
     - 59 s
   * - ``make VARIANT=x8_1g handoff-bad``
     - pass; the read-back of the cut clock failed with ``HANDOFF TIMING FAIL``
     - 10 s
   * - ``make VARIANT=x8_1g pins-against-x8``, ``pins-against-x8-bad``
     - pass, all 359 tile and 282 top signal pins of the hand-off abstracts on release 1.1's edge, layer and place in
       order; the moved pin failed as it must
     - not timed

The clone's layouts of the grade have the same hashes as those of the working tree that the sign-off records came
from, so the layouts rebuild bit for bit at eight threads.

Releases 1.0 and 1.1
====================

Both rebuilt from the RTL in 260 s and 254 s, beside the grade's first stages. Every netlist, final DEF and GDS has the
hash of its release, so the figures and sign-off of both releases hold unchanged and their sign-off was not run again.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0
     - release 1.1
     - 1.0 GHz grade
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

The first eight hex digits of each SHA-256 are given. The release 1.0 and 1.1 columns equal runs/release_1_1.rst.

Not run
=======

Release 1.0's and release 1.1's whole sign-off runs and their hand-offs were not run again, since every hash above is
equal. The continuous-integration set ran on a clean clone of commit ``e32de6e`` (23 passed in 1,188 s), whose code is
that of the release commit.
