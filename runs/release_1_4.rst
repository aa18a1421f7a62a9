=================
Release 1.4 run
=================

One fresh clone of commit ``add6471`` ran from 11:46 to 12:44 UTC on 2026-12-22, with an empty HOME and its own empty
``build/``, lying beside the locked limits. It ran ``make macros``, then side by side ``make signoff-1g-segmark
SIGNOFF_FLAGS=--release`` and the rebuild of releases 1.0, 1.1 and 1.2 one after another (``make final-top views-top``
with no variant, ``VARIANT=x8`` and ``VARIANT=x8_1g``), then ``make VARIANT=x8_1g_segmark pins-against-x8
pins-against-x8-bad`` and the hashes below. Release 1.3 was rebuilt inside the ECO's target, as its start.

Release 1.4
===========

``make signoff-1g-segmark`` built release 1.3's layouts and the ECO's patched layouts, then ran its three lanes.
28 steps passed and one failed, in 3,149 s after the layouts:

- ``signoff-tile`` (``--release``): SIGNOFF PASS ``t1_tile_1g_segmark``, 30 passed, ``record`` 21 of 21; 445 s.
- ``signoff-top`` (``--release``): SIGNOFF PASS ``fergana_t1_x8_1g_segmark``, 31 passed, ``record`` 42 of 42; 1,531 s.
- ``feature-off-tile`` 489 s, ``feature-off-top`` 2,470 s: ``FEATURE-OFF PASS`` on both; ``feature-off-bad`` failed as
  it must (190 s).
- ``flat-timing``, ``scan-tile``, ``scan-top``, ``reset-x-*`` with their faults, ``latency-final``,
  ``scan-enable-final``, ``memory-hold``, ``eco-netlist-same-tile``, ``eco-netlist-bad-tile``, ``eco-equiv-tile``,
  ``eco-equiv-top``, ``handoff`` (``HANDOFF TIMING PASS``, ``SUPPLY PINS PASS``), ``handoff-bad`` and
  ``pins-against-lp``, with every ``-bad`` input failing as it must: pass.
- ``targets`` FAILED: it ran in the checks' lane before the sign-off runs had written their reports, and its five IR
  items could not be checked (``TARGETS FAIL: 5 of 22 items failed``). That is a fault of the target's lanes, not of
  the layouts; the target now runs ``targets`` after the sign-off runs in their lane (commit after ``add6471``), and
  that order has not yet been run in a clean clone. ``make VARIANT=x8_1g_segmark targets`` run again in the same clone
  once the reports were there gave ``TARGETS PASS: 23 items`` (SLVT 2.36% over the chip; IR 1.827% on VDD, 1.743% on
  VSS, tile and top together).

``pins-against-x8`` and ``pins-against-x8-bad`` passed.

Hashes
======

The first eight hex digits of each SHA-256. Releases 1.0 to 1.3 equal the release 1.3 run's hashes in every column, so
they rebuild bit for bit; release 1.4's final DEF and GDS equal those of the working tree that the sign-off records
came from.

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
   * - tile DEF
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
   * - top DEF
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

Release 1.4's patched netlists before layout: tile ``538894c9``, top ``b9edfde8``.

Open
====

- The ECO's target has not passed whole in one run: only ``targets`` failed, by its place in the lanes.
- The top's power with every block marked was not measured in this run.
- The continuous-integration set was not run again on ``add6471``; it passed on ``9e34673`` (28 steps, 1,522 s), and
  the later commits change only the release target, the sizes' generator, documents and records.
