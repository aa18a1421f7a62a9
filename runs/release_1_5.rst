=================
Release 1.5 run
=================

Three fresh clones of main, each with an empty HOME and its own empty ``build/``, lay beside the locked limits on
2026-12-22. They ran side by side with the record run of release 1.5's top in the working tree, which made the machine
run short of memory once (below).

Releases 1.0 to 1.2
===================

The clone at ``ecb4d89`` ran ``make macros`` and then ``make final-top views-top`` with no variant, ``VARIANT=x8`` and
``VARIANT=x8_1g`` one after another, from 20:42 to 21:11 UTC.

Release 1.4's target
====================

A clone of ``191ecee`` built release 1.3's and 1.4's layouts by ``make signoff-1g-segmark SIGNOFF_FLAGS=--release``.
Its three lanes then failed in their first steps: two lanes judged ``build/macros.sha`` at once, and one removed the
stamp copy that the other was about to move. The stamp now writes and judges a copy named by its own shell's process
(``4d28b66``, ``ecb4d89``). The same clone, pulled to ``ecb4d89``, ran the target again from 20:39 UTC; make rebuilt the
stages whose scripts had changed, with the hashes below.

.. code-block:: text

    PASS final-tile 205 s, views-tile 31 s, final-top 413 s, views-top 44 s
    PASS signoff-tile (--release) 1417 s
    PASS flat-timing, flat-timing-bad, scan-tile, scan-top, scan-tile-bad, reset-x-tile, reset-x-top and their faults,
         latency-final, latency-final-bad, scan-enable-final, scan-enable-final-bad, memory-hold, memory-hold-bad,
         eco-netlist-same-tile, eco-netlist-bad-tile, eco-equiv-tile, eco-equiv-top, handoff, handoff-bad,
         pins-against-lp, targets-bad
    PASS feature-off-tile 1648 s
    FAIL signoff-top 944 s: killed by the kernel's out-of-memory killer (10.8 GB) during placement checks, with four
         sign-off runs on the machine
    FAIL targets: no top sign-off report to read
    not run to its end: feature-off-top and feature-off-bad, stopped to free the machine for release 1.5's runs

So release 1.4's target has still not passed whole in one run on a clean clone. Its top sign-off passed with the
release bars in release 1.4's own run, and with ``--record`` in the working tree this session (SIGNOFF PASS, 31 passed,
194.77 mW).

Release 1.5's target
====================

The third clone, of ``0e63614``, built release 1.4's tile and release 1.5's top to GDS with their views (``make
VARIANT=x8_1g_area final-tile views-tile final-top views-top``, 1,086 s, the top's DEF and GDS equal to the working
tree's). Pulled to ``ecb4d89``, it ran the checks of ``make signoff-1g-area`` in turn:

.. code-block:: text

    PASS flat-timing 107 s (func SS +5.6 ps setup, FF +7.7 ps hold), flat-timing-bad, scan-tile, scan-top (18 chains),
         scan-tile-bad, reset-x-tile, reset-x-top and their faults, latency-final, latency-final-bad, check-top,
         scan-enable-final (64 enables a net at most), scan-enable-final-bad, memory-hold, memory-hold-bad,
         handoff (HANDOFF TIMING PASS, SUPPLY PINS PASS), handoff-bad, cause-table
    FAIL pins-against-segmark, timing-model, timing-model-bad: release 1.4's top views were not there in a clean clone

The checks now make release 1.4's top views first (``b76d1e5``); run again in the clone, ``pins-against-segmark`` and
``timing-model-bad`` passed and ``timing-model`` failed on the port arcs, as in the working tree (``TIMING MODEL FAIL: 4
of 14 checks failed``), the item open in ``signoff/pending``.

The top's sign-off with the release bars (``make VARIANT=x8_1g_area signoff-top SIGNOFF_FLAGS=--release``) ran at
``148c7ef`` after the record commit, with the tile's ``--release`` run of the release 1.4 clone copied into its
``build/signoff/``, since that tile is the same file. It passed: ``SIGNOFF PASS fergana_t1_x8_1g_area: 30 passed``, ``record 39 of 39``, ``drc`` in 2,766 s. The lane's
``targets``, ``correlation`` and ``sizes`` after it had not ended when this record was written, so they are not counted.

Hashes
======

The first eight hex digits of each SHA-256, from the clones above. Every file equals the release 1.4 run's list.

.. list-table::
   :header-rows: 1

   * - file
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
   * - tile netlist (synthesis)
     - ``58823210``
     - ``58823210``
     - ``e9af1f2e``
     - ``0ee06b11``
     - ``ae224973``
   * - top netlist (synthesis)
     - ``6ad411e9``
     - ``cd668e80``
     - ``0e2bf4fc``
     - ``464b58f8``
     - ``47c70c1d``
   * - ECO netlists (tile, top)
     - 
     - 
     - 
     - 
     - ``538894c9``, ``b9edfde8``
   * - tile final DEF
     - ``22135f73``
     - ``6e6b7502``
     - ``af677f78``
     - ``137d5ed3``
     - ``a5dea824``
   * - tile GDS
     - ``dbf686b2``
     - ``21125d15``
     - ``cc0cfced``
     - ``308cbea5``
     - ``5ae502e4``
   * - top final DEF
     - ``e6f0a9b8``
     - ``718e98c4``
     - ``79815884``
     - ``66b12437``
     - ``ad0c3091``
   * - top GDS
     - ``d366d96f``
     - ``970f97d0``
     - ``16ec172b``
     - ``b89b554c``
     - ``76308b58``

Release 1.5's top, rebuilt in its own clone of ``0e63614`` (synthesis ``47c70c1d``, as release 1.4's), has the final
DEF ``444ec09e`` and GDS ``3231177b``, equal to the working tree's top-area-10.
