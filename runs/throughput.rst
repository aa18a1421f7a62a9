==============================
Throughput on mixed-size loads
==============================

The distributor gives each code-block to the enabled tile with the least outstanding work by its own estimate
(Cluster top: integration, west and south, section Tile choice). The first version of the top handed the tiles out in
rotation instead, in tile order from the one after the last tile chosen, among the tiles that held enough credits. We
measured both on the top bench, on the workload case and on three loads of mixed block sizes that the ``three_tiles``
run streams after its own case.

Runs
====

The mixed loads are written by ``mixed_case`` in ``model/gen_vectors.py``. Each holds the precincts of a small
tile-component with three wavelet levels (full blocks, partial blocks at the right and bottom edges and small coarse
blocks) and a few precincts of random slot sizes, in a shuffled order.

.. list-table::
   :header-rows: 1

   * - case
     - tile-component
     - random precincts
     - tiles enabled
     - precincts
     - blocks
     - decisions
   * - ``top_mixed6``
     - 264 x 136
     - 6
     - 6
     - 21
     - 95
     - 302,684
   * - ``top_mixed3``
     - 184 x 104
     - 3
     - 3 (tiles 1, 3, 5)
     - 10
     - 43
     - 158,415
   * - ``top_mixed5``
     - 200 x 120
     - 5
     - 5 (all but tile 3)
     - 12
     - 58
     - 244,828

The work-based figures come from ``make bench-top`` at commit 073259f (runs ``workload`` and ``three_tiles``). For
the rotation we built the same bench in a scratch folder (``build/throughput2``) with the distributor of commit
75a8c10 in place of the current one and ran the same two plusarg lines. That build is no part of the design. Every
run ended in ``BENCH PASS``. For the workload the figure is ``decisions_per_cycle`` over six tiles, and for the
mixed loads it is the bench's ``<load>_decisions_per_tile_cycle``.

.. list-table::
   :header-rows: 1

   * - run, load
     - tiles
     - work-based (073259f)
     - rotation (75a8c10 distributor)
   * - ``workload``
     - 6
     - 0.9950
     - 0.6109
   * - ``three_tiles``, ``top_mixed6``
     - 6
     - 0.9598
     - 0.8683
   * - ``three_tiles``, ``top_mixed3``
     - 3
     - 0.9774
     - 0.9034
   * - ``three_tiles``, ``top_mixed5``
     - 5
     - 0.8485
     - 0.6222

The work-based choice is ahead of the rotation on every load. The specification's goal of 0.973 decisions per tile
per cycle is set on the workload run, whose precincts differ in load the way real subbands do, and that run meets it.
On ``top_mixed6`` at six tiles the cluster stays below the goal at 0.9598. The runs at three and five tiles only have
to complete.

Cause
=====

At six tiles every tile is idle for a few percent of the window. A scratch copy of the bench with a probe on the
distributor's state and the tiles' coders (``build/throughput2``, ``top_mixed6`` run alone) gives:

.. code-block:: text

   PROBE window 48854 cycles; distributor idle 0.000 prepare 0.000 assign 0.069 commit 0.000 (no room 0.000) slot 0.713 data 0.217
   PROBE tile 2 busy 0.978 ringwait 0.000 stall 0.005 idle 0.017 (distributor in assign 0.000 commit 0.000 slot 0.000 data 0.017)
   PROBE tile 3 busy 0.946 ringwait 0.000 stall 0.005 idle 0.049 (distributor in assign 0.000 commit 0.000 slot 0.013 data 0.036)

Most of a tile's idle time falls while the distributor sends data beats to other tiles. A tile holds two blocks (the
two-block buffer of the specification), so once it has started a short edge or coarse block, its next block may still
sit behind other tiles' blocks in the single input stream, and the coder runs dry before that block arrives. The
stream is paced by the credits and not by the link. The distributor waits in the slot state, for the credit of the
next block's tile, for 71% of the window, and the bench reports the input held back for most of it.

.. code-block:: text

   top_mixed6: steady window of 48846 cycles from precinct 3, 5.7585 decisions a cycle over 6 tiles
   input in the window: 10622 beats taken, 38225 cycles held back by coef_ready, 0 idle

At five and three tiles, blocks k and k + 3 go to one tile and share its output ring (Fergana-T1 interfaces,
section Tile assignment). The same probe on an earlier draft of the five-tile case showed tiles waiting for ring
space and for the credits of other tiles, which matches the lower figure of ``top_mixed5``.

Partial blocks
==============

The small tile-components give partial blocks (narrower or lower than 32 samples) far more weight than a frame does. The
script ``scripts/partial_blocks.py`` regenerates the precincts of ``top_mixed6``, takes each
block's size from its slot and its decisions from the reference model, and counts the blocks of whole frames on the same
grid of 64 x 32 slots from the subband sizes. A frame of 3840 x 2160 in 4:2:2 has subbands of 1920 x 1080, 960 x 540 and
480 x 270 in luma, with an LL of 480 x 270 as well, and half the width in each chroma component. Only the bottom row of
blocks in each subband is partial in luma. In chroma the right column of the 240-sample-wide subbands is partial too.
The frame's decisions were not simulated, so its share is taken as samples times the planes that ``mixed_case`` gives
each level and band.

.. list-table::
   :header-rows: 1

   * - blocks of
     - blocks
     - partial
     - share of blocks
     - share of decisions
   * - ``top_mixed6``, all precincts
     - 95
     - 65
     - 68.4%
     - 30.3% (model's decisions)
   * - ``top_mixed6``, tile-component alone
     - 71
     - 41
     - 57.7%
     - 17.2% (samples x planes)
   * - 3840 x 2160 luma
     - 8,190
     - 330
     - 4.0%
     - 3.1% (samples x planes)
   * - 3840 x 2160 4:2:2, three components
     - 16,416
     - 728
     - 4.4%
     - 3.4% (samples x planes)

Partial blocks are about 15 times as frequent in ``top_mixed6`` as in the 4:2:2 frame, and they carry 30% of its
decisions against about 3.4% in the frame. The mixed load therefore stresses the tile choice far harder than a full
frame would, but no frame was simulated to show by how much the figure rises.

Two other tile choices were tried in a scratch build only and neither reaches 0.973 on ``top_mixed6``: preferring tiles
that hold a free credit at the search gave 0.9440 (workload 0.8359), and adding each block's load time and a fixed
eight units to its work gave 0.9596 (``top_mixed5`` 0.8764, ``top_mixed3`` 0.9776, workload 0.9950).

Eight tiles
===========

The eight-tile derivative builds the same top with ``FT_N_TILES`` = 8, and its bench reads the cases of
``tests/cases/tiles8``, written by the same generator for eight tiles. Every run line is the same. The loads keep
their names: ``top_mixed6`` enables every tile of the build, so eight here, and ``top_mixed3`` and ``top_mixed5``
enable the same three and five tiles as before. The workload was run first, before any layout of the derivative
(``make bench-top-x8`` at commit 3768297, all 12 runs ``BENCH PASS``; the sign-off command's bench group on
``fergana_t1_x8`` gave the same figures).

.. list-table::
   :header-rows: 1

   * - run, load
     - six tiles (073259f)
     - eight tiles (3768297)
   * - ``workload``, decisions per tile per cycle
     - 0.9950
     - 0.9937 (7.9492 a cycle)
   * - ``three_tiles``, ``top_mixed6`` (all tiles)
     - 0.9598
     - 0.9027
   * - ``three_tiles``, ``top_mixed3``
     - 0.9774
     - 0.9775
   * - ``three_tiles``, ``top_mixed5``
     - 0.8485
     - 0.8387

The workload meets the goal of 0.973 at eight tiles, so the distributor and the tiles' buffering were left as they
are. The mixed load on all tiles drops from 0.9598 to 0.9027. It has 95 blocks, about 12 a tile at eight tiles, and
68% of them are partial, so the single input stream and the two-block buffer of each tile (see Cause) leave more
tiles dry at a time. No probe was run at eight tiles, and this load is no requirement of the derivative.

Not run
=======

The loads ran at the one seed and clock of the ``three_tiles`` line, in Verilator on the RTL only. No netlist ran
them. The frame figures are counts from subband sizes, not a simulation, and the rotation was not run on anything
beyond these four loads.
