=================
Release 1.0 run
=================

Release 1.0 is commit ``ced74555a9da70e182cbc5670570e97729b9ab1a``. A fresh clone of that commit, with an empty HOME
and its own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff`` and
``make handoff-bad``, from 05:24 to 06:50 UTC on 2026-12-21. The clone lay beside the locked limits, so the ``lock``
check compared them. No other layout, simulation or sign-off run shared the machine in that time.

The clone rebuilt both levels from the RTL in 5.3 minutes. Its final DEF and GDS files have the same hashes as tile-9
and top-17 (tile DEF ``22135f73``, top DEF ``e6f0a9b8``, top GDS ``d366d96f``), so every figure of those runs holds for
the release.

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``final-tile``, ``views-tile``, ``final-top``, ``views-top``
     - pass
     - 88 s, 19 s, 186 s, 24 s
   * - ``signoff-tile``: ``signoff run signoff/t1_tile.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` 18 of 18, goals 2 of 2
     - 790 s
   * - ``signoff-top``: ``signoff run signoff/fergana_t1.toml --release``
     - SIGNOFF PASS, 30 passed, ``levels`` 1 of 1, ``record`` 35 of 35, goals 2 of 2
     - 3,333 s
   * - ``flat-timing``, ``flat-timing-bad``
     - pass; the bad input failed as it must
     - 71 s, 25 s
   * - ``scan-tile``, ``scan-top``, ``scan-tile-bad``
     - pass, flop order included; the three bad inputs failed as they must
     - 27 s, 266 s, 95 s
   * - ``reset-x-tile``, ``reset-x-top`` and their faults
     - pass; the faults failed as they must
     - 8 s, 26 s, 11 s, 39 s
   * - ``latency-final``, ``latency-final-bad``
     - pass; the bad input failed as it must
     - 10 s, 30 s
   * - ``targets``, ``targets-bad``
     - pass; the bad inputs failed as they must
     - 4 s, 14 s
   * - ``make signoff`` as a whole
     - 19 passed, 0 failed
     - 5,066 s
   * - ``make handoff``
     - pass, read-back ``HANDOFF TIMING PASS``
     - 74 s
   * - ``make handoff-bad``
     - pass; the read-back of the cut clock failed with ``HANDOFF TIMING FAIL``
     - 8 s

Both reports say ``"release": true``. The ``antenna``, ``frozen``, ``rebuilt`` and ``faults`` checks were not
applicable at either level: the kit has no antenna rules, and the configurations freeze nothing, list no rebuilt view
and plant no fault of their own. ``levels`` is not applicable in the tile, which holds no hardened block.

Times
=====

The top's DRC took 1,640 s of its 3,333 s. The same whole run of the top took 70 minutes earlier, on a machine shared
with other runs.

Read-back of the hand-off views
===============================

From ``build/handoff/timing/readback.txt`` of the release run. Worst slack in ps in fresh timing sessions with the
constraints of ``constraints/`` on the final netlist (flow), and with the written SDC of each mode on the hand-off
netlist and SPEF (hand-off)::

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

Hand-off manifest
=================

``build/handoff/MANIFEST.txt`` of the release run, with the hashes cut to 16 digits and the writer column shortened::

  # Fergana-T1 hand-off, written by make handoff at commit ced74555a9da70e182cbc5670570e97729b9ab1a
  # working tree: clean
  # view                                      bytes  sha256                                                            writer
  t1_tile/t1_tile.def                      48321733  22135f73523a4547  flow/final.tcl (write_def), copied from build/t1_tile/final
  t1_tile/t1_tile.func.sdc                   157855  92cb44e0c138d874  flow/handoff_views.tcl (write_sdc after load_mode func, c...
  t1_tile/t1_tile.gds                      54687628  dbf686b2a2b35717  flow/stream.tcl (stream_gds) in the final stage, copied f...
  t1_tile/t1_tile.lef                        120613  7c2fde38bf28e2d3  flow/views.tcl (write_abstract_lef) and flow/trim_abstrac...
  t1_tile/t1_tile.physical.v               10570022  623632822faf13ee  flow/final.tcl (write_verilog, fillers and taps included)...
  t1_tile/t1_tile.scan_chains.txt            310999  17c1f5f00c7a693c  scripts/scan_chains.py write, from t1_tile.physical.v
  t1_tile/t1_tile.shift.sdc                  158172  ed4ec536ef6f9c98  flow/handoff_views.tcl (write_sdc after load_mode shift, ...
  t1_tile/t1_tile.spef                     33577931  a9ccbc93c6a2283e  flow/final.tcl (extract_parasitics, write_spef), copied f...
  t1_tile/t1_tile.v                         3952991  47eda7b2ceaf5004  flow/handoff_views.tcl (write_verilog -remove_cells: fill...
  t1_tile/t1_tile_FF.lib                     998734  fcd5f26d4937fb95  flow/views.tcl (write_timing_model, FF), copied from buil...
  t1_tile/t1_tile_SS.lib                     990357  e9ef1fc1776f9fea  flow/views.tcl (write_timing_model, SS), copied from buil...
  t1_tile/t1_tile_TT.lib                    1031877  18e67e95a10ee204  flow/views.tcl (write_timing_model, TT), copied from buil...
  fergana_t1/fergana_t1.def                97326537  e6f0a9b88bb26ab5  flow/final.tcl (write_def), copied from build/fergana_t1/...
  fergana_t1/fergana_t1.func.sdc             126637  1b05d060efc7fe4f  flow/handoff_views.tcl (write_sdc after load_mode func, c...
  fergana_t1/fergana_t1.gds               153585102  d366d96f5ba4f2d2  flow/stream.tcl (stream_gds) in the final stage, copied f...
  fergana_t1/fergana_t1.lef                  120094  5dcee10ca0278433  flow/views.tcl (write_abstract_lef) and flow/trim_abstrac...
  fergana_t1/fergana_t1.physical.v         31091843  596031557c408efd  flow/final.tcl (write_verilog, fillers and taps included)...
  fergana_t1/fergana_t1.scan_chains.txt     2896219  b739cca3ee55b37d  scripts/scan_chains.py write, from fergana_t1.physical.v
  fergana_t1/fergana_t1.shift.sdc            126728  a3cc403214b7ce4f  flow/handoff_views.tcl (write_sdc after load_mode shift, ...
  fergana_t1/fergana_t1.spef               57978062  0b0cddd8239f9d31  flow/final.tcl (extract_parasitics, write_spef), copied f...
  fergana_t1/fergana_t1.v                   7056253  8e90c7272ab63601  flow/handoff_views.tcl (write_verilog -remove_cells: fill...
  fergana_t1/fergana_t1_FF.lib               736300  14d15995768429d3  flow/views.tcl (write_timing_model, FF), copied from buil...
  fergana_t1/fergana_t1_SS.lib               751267  43ce9fb3c4cc0e93  flow/views.tcl (write_timing_model, SS), copied from buil...
  fergana_t1/fergana_t1_TT.lib               749755  ff931d9cb6517206  flow/views.tcl (write_timing_model, TT), copied from buil...
  timing/readback.txt                          1277  509cf60d48ba1eaf  scripts/handoff_timing.py on flow/handoff_timing.tcl sess...
