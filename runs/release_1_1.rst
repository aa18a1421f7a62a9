=================
Release 1.1 run
=================

Release 1.1 holds two builds: release 1.0 (six tiles, tile-9 and top-17), unchanged, and the eight-tile derivative
(tile-x8-1 and top-x8-6). Each build was run on a fresh clone of main with an empty HOME and its own empty ``build/``,
lying beside the locked limits, so that the ``lock`` check compared them (2 of 2 items at the tops and the six-tile
tile, 1 of 1 at ``t1_tile-x8``, whose configuration names only the tile's limits).

Release 1.0 build
=================

A fresh clone of commit ``080512af0fc351060282b8f69b958d8cd235592a`` ran ``make signoff SIGNOFF_FLAGS=--release`` from
13:42 to 15:16 UTC on 2026-12-21, then ``make handoff`` and ``make handoff-bad``. Later commits of the release change
only documents and the derivative's sign-off record, none of which release 1.0's build or sign-off reads.

The clone rebuilt both levels from the RTL, and its netlists, final DEFs and GDS files have the same hashes as release
1.0's (tile synthesis ``58823210``, top synthesis ``6ad411e9``, tile DEF ``22135f73``, tile GDS ``dbf686b2``, top DEF
``e6f0a9b8``, top GDS ``d366d96f``), so every figure of tile-9 and top-17 holds for this release.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``final-tile``, ``views-tile``, ``final-top``, ``views-top``
     - pass
     - 99 s, 16 s, 179 s, 33 s
   * - ``signoff-tile``: ``signoff run signoff/t1_tile.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` 18 of 18, goals 2 of 2
     - 1,465 s
   * - ``signoff-top``: ``signoff run signoff/fergana_t1.toml --release``
     - SIGNOFF PASS, 30 passed, ``levels`` 1 of 1, ``record`` 35 of 35, goals 2 of 2
     - 3,346 s
   * - ``flat-timing``, ``flat-timing-bad``
     - pass (functional SS +76.9 ps setup, FF +9.3 ps hold); the bad input failed as it must
     - 57 s, 22 s
   * - ``scan-tile``, ``scan-top``, ``scan-tile-bad``
     - pass, flop order included; the bad inputs failed as they must
     - 37 s, 185 s, 83 s
   * - ``reset-x-tile``, ``reset-x-top`` and their faults
     - pass; the faults failed as they must
     - 7 s, 25 s, 14 s, 34 s
   * - ``latency-final``, ``latency-final-bad``
     - pass; the bad input failed as it must
     - 12 s, 25 s
   * - ``targets``, ``targets-bad``
     - ``TARGETS PASS: 20 items``; the bad inputs failed as they must
     - 5 s, 14 s
   * - ``make signoff`` as a whole
     - 19 passed, 0 failed
     - 5,658 s
   * - ``make handoff``
     - pass, ``HANDOFF TIMING PASS`` and ``SUPPLY PINS PASS``
     - 56 s
   * - ``make handoff-bad``
     - pass; the read-back of the cut clock failed with ``HANDOFF TIMING FAIL``
     - 8 s

Both reports say ``"release": true``. ``antenna``, ``frozen``, ``rebuilt`` and ``faults`` were not applicable at either
level (the kit has no antenna rules, and the configurations freeze nothing, list no rebuilt view and plant no fault of
their own), and ``levels`` is not applicable in the tile, which holds no hardened block.

The machine was shared. The derivative's own tile sign-off ran beside this run's tile sign-off (13:47 to 14:15), and the
derivative's flat timing, scan, reset, latency and hand-off steps ran in another checkout from 14:15 to 14:26. A whole
sign-off run of the derivative's top started by mistake at 14:26 beside this run's top sign-off and was stopped after
four minutes, and the derivative's record run began at 15:08, beside this run's own checks. The step times above are
therefore longer than on an idle machine (release 1.0's own run took 790 s and 3,333 s for the two sign-offs).

The read-back of ``build/handoff/timing/readback.txt`` equals release 1.0's to the last digit::

  level       mode   corner  setup flow   hand-off  hold flow   hand-off  verdict
  t1_tile     func   SS         78.5839    78.5839    22.3898    22.3898  PASS
  t1_tile     func   FF        267.9219   267.9219     9.3416     9.3416  PASS
  t1_tile     shift  SS       3140.9609  3140.9609    22.3898    22.3898  PASS
  t1_tile     shift  FF       3472.3403  3472.3403     9.3416     9.3416  PASS
  fergana_t1  func   SS         76.9046    76.9046    25.8247    25.8247  PASS
  fergana_t1  func   FF        207.6487   207.6487    10.0457    10.0457  PASS
  fergana_t1  shift  SS       3033.3774  3033.3774    25.8247    25.8247  PASS
  fergana_t1  shift  FF       3896.4448  3896.4448    10.0457    10.0457  PASS
  HANDOFF TIMING PASS

The bundle differs from release 1.0's in the two fixes of this release. Its abstracts have supply pins on the join
layer only (``logs/supply_pins.txt``)::

  t1_tile VDD: 54 shapes on M6, 0 on other layers
  t1_tile VSS: 51 shapes on M6, 0 on other layers
  fergana_t1 VDD: 71 shapes on M9, 0 on other layers
  fergana_t1 VSS: 71 shapes on M9, 0 on other layers
  SUPPLY PINS PASS

and it carries the memories' released views, which the tile's read-back reads (``MANIFEST.txt``, hashes cut to 16
digits)::

  # Fergana-T1 hand-off, written by make handoff at commit 080512af0fc351060282b8f69b958d8cd235592a
  # working tree: clean
  t1_tile/t1_tile.lef                         61907  41e62af25edbd2cd  flow/views.tcl (write_abstract_lef) ...
  fergana_t1/fergana_t1.lef                   49993  7386273540041dd0  flow/views.tcl (write_abstract_lef) ...
  macros/lef/fakeram7_64x28.lef               11987  0b55a3fffbdc2902  flow/release_macros.py ...
  macros/lef/fakeram_256x64.lef               28114  d764c0555568235a  flow/release_macros.py ...
  macros/lib/fakeram7_64x28.lib               12232  1cc34f47ea4c63af  flow/release_macros.py ...
  macros/lib/fakeram_256x64.lib               12249  7c2489e44bdecb60  flow/release_macros.py ...

The other views of the bundle (DEF, GDS, netlists, SPEF, Liberty, SDC, scan chains) have release 1.0's hashes.

Eight-tile derivative
=====================

A fresh clone of commit ``15480cbc4484f8ce30ff4552d86f0c4d9ee8639d``, the commit that holds the derivative's sign-off
record, ran ``make signoff-x8 SIGNOFF_FLAGS=--release`` from 16:05 to 17:30 UTC on 2026-12-21, then ``make VARIANT=x8
handoff`` and ``make VARIANT=x8 handoff-bad``. No other layout, simulation or sign-off run shared the machine in that
time; the working tree ran only its count scripts (sizes, memory power, targets) for two minutes at the start.

The clone rebuilt both levels of the derivative from the RTL with the hashes of tile-x8-1 and top-x8-6 (tile synthesis
``58823210``, top synthesis ``cd668e80``, tile DEF ``6e6b7502``, tile GDS ``21125d15``, top DEF ``718e98c4``, top GDS
``970f97d0``), the same files that the record runs judged.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``final-tile``, ``views-tile``, ``final-top``, ``views-top``
     - pass
     - 87 s, 18 s, 172 s, 22 s
   * - ``signoff-tile``: ``signoff run signoff/t1_tile-x8.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` 18 of 18, goals 2 of 2
     - 851 s
   * - ``signoff-top``: ``signoff run signoff/fergana_t1_x8.toml --release``
     - SIGNOFF PASS, 30 passed, ``levels`` 1 of 1 (on this run's ``t1_tile-x8``), ``record`` 35 of 35, goals 2 of 2
     - 3,432 s
   * - ``flat-timing``, ``flat-timing-bad``
     - pass (functional SS +80.0 ps setup, FF +7.9 ps hold); the bad input failed as it must
     - 70 s, 24 s
   * - ``scan-tile``, ``scan-top``, ``scan-tile-bad``
     - pass on the tile's 2 chains and the top's 18, flop order included; the bad inputs failed as they must
     - 26 s, 204 s, 62 s
   * - ``reset-x-tile``, ``reset-x-top`` and their faults
     - pass; the faults failed as they must
     - 6 s, 22 s, 10 s, 33 s
   * - ``latency-final``, ``latency-final-bad``
     - pass; the bad input failed as it must
     - 7 s, 23 s
   * - ``targets``, ``targets-bad``
     - ``TARGETS PASS: 23 items`` (aspect, channels, SLVT share, utilization, IR split, 40 memories); the bad inputs
       failed as they must
     - 5 s, 15 s
   * - ``make signoff-x8`` as a whole
     - 19 passed, 0 failed
     - 5,089 s
   * - ``make VARIANT=x8 handoff``
     - pass, ``HANDOFF TIMING PASS`` and ``SUPPLY PINS PASS``
     - 64 s
   * - ``make VARIANT=x8 handoff-bad``
     - pass; the read-back of the cut clock failed with ``HANDOFF TIMING FAIL``
     - 11 s

Both reports say ``"release": true``. The checks that were not applicable are those of release 1.0, for the same
reasons. The top's DRC ended at 3,414 s of its 3,432 s.

The read-back of ``build/x8/handoff/timing/readback.txt``::

  level       mode   corner  setup flow   hand-off  hold flow   hand-off  verdict
  t1_tile     func   SS         92.9076    92.9076    21.3540    21.3540  PASS
  t1_tile     func   FF        272.6666   272.6666     7.8622     7.8622  PASS
  t1_tile     shift  SS       3090.9561  3090.9561    16.6274    16.6274  PASS
  t1_tile     shift  FF       3438.5308  3438.5308     7.8622     7.8622  PASS
  fergana_t1  func   SS         77.2250    77.2250    26.0916    26.0916  PASS
  fergana_t1  func   FF        205.2917   205.2917    10.2159    10.2159  PASS
  fergana_t1  shift  SS       2750.0200  2750.0200    26.0916    26.0916  PASS
  fergana_t1  shift  FF       3773.4814  3773.4814    10.2159    10.2159  PASS
  HANDOFF TIMING PASS

The supply pin check of the bundle's abstracts (``logs/supply_pins.txt``)::

  t1_tile VDD: 63 shapes on M6, 0 on other layers
  t1_tile VSS: 60 shapes on M6, 0 on other layers
  fergana_t1 VDD: 80 shapes on M9, 0 on other layers
  fergana_t1 VSS: 81 shapes on M9, 0 on other layers
  SUPPLY PINS PASS

Lines of ``build/x8/handoff/MANIFEST.txt``, hashes cut to 16 digits and the writer column left out::

  # Fergana-T1 hand-off, written by make handoff at commit 15480cbc4484f8ce30ff4552d86f0c4d9ee8639d
  # working tree: clean
  t1_tile/t1_tile.def                      48213369  6e6b7502202a8eae
  t1_tile/t1_tile.lef                         62681  80d20450f26a85fe
  fergana_t1/fergana_t1.lef                   52025  340ca3b95ba152bc
  fergana_t1/fergana_t1.scan_chains.txt     3762407  84e5ac2771d685fd
  macros/lef/fakeram7_64x28.lef               11987  0b55a3fffbdc2902
  macros/lef/fakeram_256x64.lef               28114  d764c0555568235a
  macros/lib/fakeram7_64x28.lib               12232  1cc34f47ea4c63af
  macros/lib/fakeram_256x64.lib               12249  7c2489e44bdecb60
  timing/readback.txt                          1277  d4a71591e2581b62

All 30 entries of the manifest have the same hashes as those of the bundle that the working tree wrote from the same
layouts before the release run.

Earlier attempts
================

Two earlier attempts at the derivative's release run did not give a release:

- At commit 238af1a the tile passed (SIGNOFF PASS ``t1_tile-x8``, 29 passed with the release bars), and the top's
  ``parasitics`` check failed. The scan enable bound's buffers were named ``netN_boundK`` and so were their nets,
  and with a net named like an instance the parasitics of two such nets were read only in part. The run was stopped.
  Commit 3cc2913 named the buffers ``scan_en_boundK`` and their nets ``scan_en_boundK_net``.
- At commit 3cc2913 the run was started with ``--release --record``, which the sign-off command refuses
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The record of
  top-x8-6 was then written by a run of its own (runs/signoff_x8.rst) and committed as 15480cb.

Release 1.0's build was also run at 238af1a before these changes, with 19 passed and the same hashes. The run above, at
080512a, replaces that one.
