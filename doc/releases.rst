========
Releases
========

Release 1.7
===========

Release 1.7 is the repair build (``make VARIANT=x8_1g_repair``, ``build/x8_1g_repair/``) laid out again with a mend of
its throughput on the long-tailed workload. Its sign-off configurations are ``t1_tile_1g_repair`` and
``fergana_t1_x8_1g_repair``, whose limits are release 1.5's. Both levels are ECOs of release 1.5's repairs and the
mend together, on the same starts as release 1.6: release 1.4's routed tile and release 1.5's routed top (run record
"Run record: throughput of the repair build"). Its layouts are tile-repair-3 and top-repair-3, and its sign-off runs
were made at commits ``8508b8b`` (tile) and ``3854dfd`` (top).

Closed for the release:

- The long-tailed workload at its 4,000-byte budget meets 0.973 decisions per tile per cycle on all six draws of the
  repair runs (0.9802 to 0.9903 at commit ``9e933c2``; release 1.6 0.9482 to 0.9705). The tile reads the next passes'
  records ahead and looks an idle request up as it passes; the header builder sends the next DATA request to a tile
  before its last beat of the one before, and the packet queue holds 15 words. The runs stand in the repair runs,
  which CI runs, and draw 1502 is also among the top sign-off's runs, where it passes on the RTL and on both netlists.
- The repair build has sign-off configurations of its own, each with its frozen table and the ECO targets of release
  1.4's ECOs (at most 5% of the start's nets routed again, 2% of the cells added and 2% removed). Release 1.4's and
  1.5's configurations read their own levels again, so ``make signoff-1g-segmark`` and ``make signoff-1g-area`` run at
  the current commit.
- The netlist patch proves every endpoint that its random patterns find unchanged, and copies the cone of each one that
  its prover does not show equal; both patched netlists are proved equal to their synthesis, and both levels pass the
  sign-off's equivalence, RTL, gate-level, power and IR checks.

Open for the release:

- Release 1.7 is not signed off: both levels' whole runs end SIGNOFF OPEN on the goals below, every other check
  passing. The tile has +38.4 ps setup and +9.9 ps hold at 23.05 mW; the top has +12.8 ps setup and +5.0 ps hold,
  36,603 placed cells and 5,579.2 um2 of cells, 0.9820 decisions per tile per cycle on the workload and 7.1195 on
  ``top_mixed6``. Release 1.6 stays the release of record.
- The ECO targets are missed but the tile's removed share: the tile adds 5.45% of its cells and routes 11.19% of its
  nets again, and the top adds 8.56%, removes 4.26% and routes 22.48% again (sign-off). The tile copies whole cones, since
  its start's nets carry release 1.3's synthesis names, and the top's patch rebuilds the packet queue for 15 words.
- The top draws 196.70 mW against 195.0 mW: 1.21 mW more in the eight tiles for the readback's read-ahead and 0.50 mW
  more in the top's own logic for the packet queue's new words and the requests sent ahead.
- ``top_mixed6`` gives 7.1195 decisions a cycle against 7.2050 in release 1.6 (goal 7.0).
- The top's port arcs against release 1.4's views stay open as in release 1.6 (151 constraint and 187 delay arcs at SS
  over 5 ps worse), and what release 1.6 left open stays open.

Release 1.6
===========

Release 1.6 mends seven faults of release 1.5 at its ports and in its views, as ECOs on release 1.5's routed tile
(tile-seg-1, release 1.4's) and top (top-area-10). It is built by ``make VARIANT=x8_1g_repair`` under
``build/x8_1g_repair/`` from release 1.5's sources with the patches in ``eco/repair/``, and signed off under release
1.5's names, ``t1_tile_1g_segmark`` and ``fergana_t1_x8_1g_area`` (run record "Run record: repairs of release 1.5").
Its layouts are tile-repair-1 and top-repair-1.

Closed for the release:

- A tile's credit no longer comes back before its block reports done, so the allocator's done FIFO can no longer
  overflow and hang the cluster.
- A core reset pulse that one edge samples resets the tiles together with the top, and the status counters read 0
  after it.
- After a reset of either side, a requester waits out the acknowledge of a request from before it, so the reset
  configuration reaches the core and ``EPOCH`` counts it only then.
- The status word is held across a core reset, and a status read during a core reset is answered with 0, so the
  register ring never waits on a core in reset.
- The tile choice counts each beat's own planes, which takes the long-tailed workload at the reset budget from 0.9524
  to 0.9935 decisions per tile per cycle.
- The top's views are written without the input driver. They were byte-identical with it, so no figure changed.
- Both levels sign off (SIGNOFF PASS, ``--record``, at ``2769ef2``). The tile keeps tile-seg-1's +27.5 ps setup and +9.9 ps
  hold at 22.90 mW. The top has +16.6 ps setup and +6.8 ps hold, 194.98 mW against the goal of 195.0 mW, and 35,094
  placed cells and 5,367.7 um2 against 41,000 and 5,850 um2.

Open for the release:

- The long-tailed workload at a 4,000-byte budget gives 0.9482 decisions per tile per cycle against 0.973, because the
  tiles wait for output ring space while the header builder reads older precincts back. The workload's own figure
  fell from 0.9937 to 0.9760 in the same way. The run stood outside CI (release 1.7 mends it).
- The top's ECO added 2.35% and removed 2.19% of its cells, above the 2% that release 1.4's ECOs set themselves, and
  it leaves 78 registers of the old estimate in place.
- The port arcs against release 1.4's views and the tree's clock power stay open in ``signoff/pending``, and what
  release 1.5 left open stays open.
- Release 1.4's and 1.5's own sign-off targets (``make signoff-1g-segmark``, ``make signoff-1g-area``) ran at commit
  ``d920e46`` while release 1.6 was current; release 1.7 gives them back their own levels.
- Release 1.6's own layouts and sign-off (``make signoff-1g-repair`` under release 1.5's names) run at its last commit,
  ``c0f9938``; from release 1.7 on the repair build lays out the repairs together with the throughput mend.

Release 1.5
===========

Release 1.5 is release 1.4 with the eight-tile top laid out again from synthesis for area (plan, Area recovery of the
top). The RTL is release 1.4's, the tile is release 1.4's routed tile-seg-1 with its views, and the die, the tile
places, the pins and their order, the bumps, the clocks and the constraints are release 1.4's. It is built by ``make
VARIANT=x8_1g_area`` under ``build/x8_1g_area/`` and signed off as ``fergana_t1_x8_1g_area`` with its levels on
``t1_tile_1g_segmark``. The layout of record is top-area-10 (run record "Run record: area recovery of the top"), at
commit ``ecb4d89``.

The top's cells fell from 45,836 to 35,028 placed and from 6,205.6 to 5,353.3 um2, against goals of 41,000 and 5,850
um2. Two changes did it. Design repair from global routing on keeps to the sign-off's limits with 20% of the slew
limit in hand, where the layout tool had cured 7,343 nets over the tiles against disturbance from their neighbours,
which no limit asks about (7,843 buffers, 649.6 um2). A recovery stage on the routed top then took 3,561 repair buffers
off paths with over 200 ps of setup at SS, and design and setup repair put 1,405 back. The clock tree has 367 cells
and one delay cell at ``core_clk`` against 372, with leaves of up to 26 registers, and that delay cell holds
``core_clk``'s insertion within 8.4 ps of release 1.4's.

Closed for the release:

- The top signs off (SIGNOFF PASS, ``--record``) with +15.1 ps setup and +6.8 ps hold, 194.77 mW against the goal
  of 195.0 mW, and the cell and area goals met.
- The flow's timing against the sign-off's by path class on top-seg-1 showed up to 10.6 ps of optimism in setup and
  3.0 ps in hold, and the final stage's setup margin rose to 11 ps.
- The timing model keeps the abstract, its pins and shapes, the clock pins' load and each clock's insertion within
  10 ps of release 1.4's.

Open for the release:

- The ports' arcs in the top's Liberty moved with the new placement (``signoff/pending``): 148 input constraints and
  187 output delays are over 5 ps worse than release 1.4's, up to 843 ps on ``scan_out[3]``. Every port still meets its
  budget from the registers' mean arrival. Holding each port to its slack on top-seg-1 in the flow (top-area-6 and
  top-area-7) cost 240 to 1,000 hold buffers and failed the west inputs.
- The west inputs carry 354 hold buffers against 310, and their class keeps the least setup slack.
- Long nets on the upper layers (top-area-1 and top-area-3) and a placer kept from buffering (top-area-4) were tried
  and not taken, and synthesis for area kept the balanced netlist, which it rated 0.2% better.
- What release 1.4 left open stays open.

Targets of release 1.5
----------------------

The top's figures are from the sign-off run on top-area-10 at commit ``0e63614`` (code), recorded at ``69d27f7``, and the
tile is release 1.4's.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``levels`` on ``t1_tile_1g_segmark`` and six goals; with ``--release`` in a clean clone 30 passed, record 39 of 39
     - ``signoff run signoff/fergana_t1_x8_1g_area.toml --record`` on ``top-area-10``, ``--release`` in the release run
   * - sign-off, tile
     - SIGNOFF PASS
     - release 1.4's tile, SIGNOFF PASS with ``--release`` in the release run
     - ``make VARIANT=x8_1g_segmark signoff-tile``
   * - placed cells at the top
     - 41,000 at most
     - 35,028 (top-seg-1 45,836)
     - sign-off run (goals)
   * - cell area at the top
     - 5,850 um2 at most
     - 5,353.3 um2 (top-seg-1 6,205.6)
     - sign-off run (goals)
   * - power
     - 195.0 mW at most, on the workload
     - 194.77 mW (clock group 3.339 mW against 3.172, open in ``signoff/pending``)
     - sign-off run (goals, power)
   * - throughput
     - 0.973 decisions per tile per cycle on the workload; 7.0 a cycle on the mixed-size load ``top_mixed6`` (Throughput in doc/verification.rst)
     - 0.9937; 7.2121
     - sign-off run (goals)
   * - die area, pins
     - 138,000 um2 at most; release 1.4's die, pins and order
     - 134,097 um2; abstract, pins and shapes equal to release 1.4's
     - ``make VARIANT=x8_1g_area pins-against-segmark timing-model``
   * - top timing
     - setup and hold met in both modes at every corner
     - +15.1 ps setup, +6.8 ps hold (top-seg-1 +38.2, +5.4)
     - top sign-off run
   * - flow against sign-off
     - no margin under the flow's optimism
     - setup 10.6 ps at most on top-seg-1 and 1.5 ps on top-area-10, under the final margin of 11 ps; hold 3.0 and 4.7 ps, under 5 ps
     - ``make VARIANT=x8_1g_segmark correlation``, ``make VARIANT=x8_1g_area correlation``
   * - timing model at the chip
     - insertion within 10 ps, no more clock load, no port arc 5 ps worse
     - insertion +8.4 ps at most, clock load equal or less; 335 port arcs at SS over 5 ps worse (open)
     - ``make VARIANT=x8_1g_area timing-model``
   * - clock tree
     - no more cells or clock power than top-seg-1
     - 367 cells and one delay cell against 372; 3.339 mW against 3.172 (open)
     - CTS log, sign-off power
   * - recovery
     - no port, hold, clock or scan enable cell taken; hold kept
     - 3,561 buffers removed, 1,405 put back, every protected count equal, hold +7.7 ps at FF in both modes
     - final stage, ``reports/recovery.txt``
   * - IR drop
     - 2% at the top
     - 1.64%
     - sign-off run
   * - size
     - listed, against the requirements' 208,000
     - 8 x 34,247 + 40,377 = 314,353 instances, 51.1% over (design review D1)
     - taps counted as in release 1.4
   * - threshold shares, layout targets
     - SLVT 28% at most
     - not yet measured on the area build: the release run's ``targets`` waits on its top sign-off
     - ``make VARIANT=x8_1g_area targets``
   * - flat timing
     - the whole hierarchy, both modes, SS and FF
     - +5.6 ps setup (func, SS: the tile's decision FIFO), +7.7 ps hold (FF); tile port registers 7.9 ps after the top's at SS, 1.4 ps before at FF
     - ``make VARIANT=x8_1g_area flat-timing``
   * - scan, reset
     - every chain shifts in order; no control output unknown
     - 2 chains in the tile, 18 at the top, each in the order of its description; no control output unknown after reset
     - ``make VARIANT=x8_1g_area scan-top reset-x-top``
   * - hand-off views
     - read back equal to the flow within 1 ps
     - ``HANDOFF TIMING PASS`` and ``SUPPLY PINS PASS`` in the release run
     - ``make VARIANT=x8_1g_area handoff``

Release 1.4
===========

Release 1.4 adds the code-block style's segmentation symbols as an ECO on release 1.3's routed layouts, built by ``make
VARIANT=x8_1g_segmark`` and signed off as ``t1_tile_1g_segmark`` and ``fergana_t1_x8_1g_segmark`` (ECO note
``doc/eco.rst``, run records "Run record: the segmentation-symbol ECO" and "Release 1.4 run"). Its layouts are
tile-seg-1 and top-seg-1, at commit ``add6471``.

Targets of release 1.4
----------------------

Timing is on extracted wires, setup at the slow corner (SS) and hold at the fast corner (FF), with 5% derates (10% on
the memories) and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on
the memories' typical-only timing views and power estimates are estimates. The figures of release 1.4, the
segmentation-symbol ECO on release 1.3's routed layouts, come from the sign-off runs on ``tile-seg-1`` and
``top-seg-1`` at commit ``9269f33`` (runs/eco_segmark.rst) under the limits of
``signoff/t1_tile_1g_segmark.limits.toml`` and ``signoff/fergana_t1_x8_1g_segmark.limits.toml``, which are release
1.3's. The RTL is release 1.3's with the patches in ``eco/``, which make applies to a copy; ``rtl/`` and ``tb/`` stay
locked.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``frozen`` and ``equiv`` among them
     - ``signoff run signoff/t1_tile_1g_segmark.toml --record`` on ``tile-seg-1``, ``--release`` in the release run
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, ``levels`` on ``t1_tile_1g_segmark``, ``frozen``, ``equiv`` and seven goals
       (power, workload, mixed-size load, die area and the ECO's three)
     - ``signoff run signoff/fergana_t1_x8_1g_segmark.toml --record`` on ``top-seg-1``, ``--release`` in the release
       run
   * - ECO: cells added, removed
     - 2% of the level's placed cells each at most
     - tile 551 (1.72%) and 86 (0.27%); top 400 (0.87%) and 65 (0.14%)
     - sign-off runs (``frozen`` figures, goals)
   * - ECO: start cells moved, nets routed again
     - none unlisted; 5% of the start's nets at most
     - none moved on either level; tile 1,107 (3.42%), top 893 (1.88%)
     - sign-off runs (``frozen``, goals)
   * - function
     - ``STYLE`` and descriptor bit 31 as specified; the symbols bit-exact to the model; style 0x20 decodes
     - every tile and top run passes against the model, the symbols' runs included; the open decoder gives the image
       back
     - sign-off ``bench`` on both levels, ``make model-test``
   * - release 1.3 with the feature off
     - every output, status and cycle equal, ``ID`` and 0x04 aside
     - equal: release 1.3's 6 tile runs and 12 top runs on both final netlists side by side, every output on every
       edge (a simulation: the proof was undecided)
     - ``make VARIANT=x8_1g_segmark feature-off-tile feature-off-top``, ``feature-off-bad`` fails as it must
   * - power
     - tile 25.0 mW, top 210 mW at most, on the workload (bit off)
     - tile 22.886 mW, top 194.77 mW
     - sign-off runs (goals)
   * - power with the bit on
     - own run
     - tile 22.864 mW, top not measured (its run was lost with the machine), every block marked
     - ``make VARIANT=x8_1g_segmark power-segmark-on``
   * - throughput
     - 0.973 decisions per tile per cycle; 7.0 a cycle on the mixed-size load
     - 0.9937 (bit off), 0.9932 (bit on); 7.2121 a cycle over 8 tiles
     - top bench runs ``workload`` and ``three_tiles``, ``make VARIANT=x8_1g_segmark segmark-throughput``
   * - samples per tile per cycle
     - listed, bit on beside off
     - 0.1333 off, 0.1327 on (0.42% fewer) at the top; 0.1222 and 0.1218 in the tile
     - ``make VARIANT=x8_1g_segmark segmark-throughput``
   * - period
     - 1.000 ns, port budgets in absolute time
     - 722 ps west, 500 ps east, 5 ns south, release 1.3's constraints
     - ``constraints/*_1g.sdc``
   * - die area
     - tile 12,500 um2, top 138,000 um2 at most
     - tile 12,422 um2, top 134,097 um2: release 1.3's outlines, pins and pin order
     - sign-off runs (goals, ``frozen``), ``make VARIANT=x8_1g_segmark pins-against-lp pins-against-x8``
   * - tile timing
     - setup and hold met in both modes at every corner
     - +27.5 ps setup, +9.9 ps hold (release 1.3 +47.5, +10.0)
     - tile sign-off run
   * - top timing
     - setup and hold met in both modes at every corner
     - +38.2 ps setup, +5.4 ps hold, tiles by their timing views (release 1.3 +36.9, +5.4)
     - top sign-off run
   * - flat timing
     - the whole hierarchy, both modes, slow and fast corners
     - +5.6 ps setup (func, SS: the tile's decision FIFO), +6.8 ps hold (FF)
     - ``make VARIANT=x8_1g_segmark flat-timing``
   * - clock at the tile boundary
     - balanced, or a stated budget
     - tile port registers 5.6 ps before the top's at SS and 6.8 ps before at FF
     - ``make VARIANT=x8_1g_segmark flat-timing``
   * - size
     - listed, against the requirements' 208,000
     - 8 x 34,247 + 51,185 = 325,161 instances, 56.3% over (design review D1); the ECO's own cells 551 a tile and 400
       at the top
     - ``make VARIANT=x8_1g_segmark sizes``
   * - tile size, top size
     - 48,000 and 32,000 cells at most
     - 27,731 and 30,752 cells at synthesis
     - sign-off runs
   * - threshold shares
     - SLVT 28% at most
     - SLVT 2.36% over the chip
     - ``make VARIANT=x8_1g_segmark targets``
   * - IR drop
     - 3% per rail, 1% in a tile and 2% at the top
     - tile 0.294%, top 1.533%, 1.827% together on VDD (1.743% on VSS)
     - sign-off runs, ``make VARIANT=x8_1g_segmark targets``
   * - memories
     - 40
     - 40: 24 ``fakeram_256x64``, 16 ``fakeram7_64x28``
     - ``make VARIANT=x8_1g_segmark targets``
   * - hold at the memories
     - no more hold buffers in front of the memories than in the grade
     - 192, as in release 1.3, against 451 in ``tile-1g-2``
     - ``make VARIANT=x8_1g_segmark memory-hold``
   * - coefficient read latency
     - 4 cycles at most
     - 2 cycles on all 2,032 reads of the final tile netlist
     - ``make VARIANT=x8_1g_segmark latency-final``
   * - scan
     - every chain shifts, in the order of its description, the new flops on chains of their own clock
     - 2 chains of 3,231 and 3,221 flops in the tile; 18 chains at the top
     - ``make VARIANT=x8_1g_segmark scan-tile scan-top``
   * - scan enable tree
     - 64 enables a net, on the final layouts
     - 43 at most in the tile, 64 at the top
     - ``make VARIANT=x8_1g_segmark scan-enable-final``
   * - reset
     - no control output unknown after reset
     - none, the new flops included
     - ``make VARIANT=x8_1g_segmark reset-x-tile reset-x-top``
   * - hand-off views
     - read back equal to the flow within 1 ps
     - ``HANDOFF TIMING PASS`` and ``SUPPLY PINS PASS`` in the release run
     - ``make VARIANT=x8_1g_segmark handoff``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20
     - sign-off runs
   * - coverage
     - 90% of lines and branches
     - top 98.2% and 97.2%, tile 97.9% and 97.2%
     - sign-off runs

Release 1.3
===========

Release 1.3 adds the low-power revision of the 1.0 GHz grade. Each memory of the tile is clocked through a gate that
passes an edge only in a cycle that enables it, cells with setup slack take the regular threshold, and the tile's
shift-mode hold repair mends only the ends that miss (plan, Low-power revision of the 1.0 GHz grade). The period,
outlines, pins and function are the grade's. It is built by ``make VARIANT=x8_1g_lp ...`` under ``build/x8_1g_lp/`` and
signed off as ``t1_tile_1g_lp`` and ``fergana_t1_x8_1g_lp``. Its routed top (run top-lp-2,
``runs/fergana_t1_x8_1g_lp_final.png``) and tile (run tile-lp-3, ``runs/t1_tile_1g_lp_final.png``) look like the grade's.

The release holds four builds. Releases 1.0, 1.1 and 1.2 are unchanged: their netlists, final DEFs and GDS files
rebuild bit for bit from this release's code, and their figures and sign-off stand. The release's code is commit
``8b6ed0d``, and later commits change only documents, records and the memory power record's generator. The release run
was made on a clean clone with an empty HOME, beside the locked limits (run record "Release 1.3 run"). In it ``make
signoff-1g-lp SIGNOFF_FLAGS=--release`` passed all 25 steps in 5,234 s, with both levels at SIGNOFF PASS under the
release bars and the records at 18 of 18 and 35 of 35. The revision's hand-off, its bad input and the pin check against
release 1.1 passed, and releases 1.0, 1.1 and 1.2 rebuilt with all netlist, DEF and GDS hashes equal to those of their
releases.

.. list-table:: Builds of release 1.3
   :header-rows: 1

   * -
     - release 1.0
     - release 1.1, eight tiles
     - release 1.2, 1.0 GHz grade
     - release 1.3, low-power revision
   * - layouts
     - ``tile-9``, ``top-17``
     - ``tile-x8-1``, ``top-x8-6``
     - ``tile-1g-2``, ``top-1g-8``
     - ``tile-lp-3``, ``top-lp-2``
   * - period of ``core_clk``
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
     - 1.000 ns
   * - power of the block on the workload
     - 203.9 mW
     - 269.2 mW
     - 298.1 mW
     - 194.1 mW
   * - sign-off
     - ``make signoff``
     - ``make signoff-x8``
     - ``make signoff-1g``
     - ``make signoff-1g-lp`` (``signoff/t1_tile_1g_lp.toml``, ``signoff/fergana_t1_x8_1g_lp.toml``)
   * - hand-off
     - ``make handoff``, ``build/handoff/``
     - ``make VARIANT=x8 handoff``, ``build/x8/handoff/``
     - ``make VARIANT=x8_1g handoff``, ``build/x8_1g/handoff/``
     - ``make VARIANT=x8_1g_lp handoff``, ``build/x8_1g_lp/handoff/``
   * - figures from
     - commit ``ced7455``, rebuilt at ``080512a``
     - commit ``15480cb``
     - commit ``b2dbdb0``
     - commit ``8b6ed0d`` (run records "Layout and sign-off of the low-power revision" and "Release 1.3 run")

Closed for the revision:

- Both levels are signed off (SIGNOFF PASS) with the power goals among the goals: the tile draws 22.8 mW against
  25.0 mW, and the block 194.1 mW against 210 mW. The tile has +47.5 ps setup and +10.0 ps hold, the top +36.9 ps setup and +5.4 ps hold, with the check of levels on ``t1_tile_1g_lp`` and four goals.
- The memories' views draw 1.45 mW a tile against 14.10 mW: the gates pass 12.85% of the edges to each coefficient
  bank, 2.18% to the output ring and 0.80% to each record memory. The memory clock pins stand 5.5 to 10.8 ps before the
  registers' mean arrival at SS, as in the grade (Design review case L1).
- Every memory reader takes the word in the cycle after its read, which an assertion in each states; each assertion
  catches a mutant that moves its reader's capture by an edge. The read latency stays 2 cycles on the final netlist.
- RVT takes 84.1% of the tile's cells and 55.8% of the top's, and SLVT 2.35% over the chip (tile 1.81%, top 5.36%).
- The tile's hold buffers fell from 1,683 to 718, and those in front of the memories number 192 against the grade's 451.
- The static drop is 0.294% in the tile and 1.53% at the top on VDD (1.826% together), against 2.721% in the
  grade.
- The west inputs have +44.0 ps of setup in their class against +18.4 ps in the grade, with five hold buffers each
  against seven.
- The top's abstract keeps its supply pins on M9 alone in the build's views as in the bundle, and the tile's read-back
  of the bundle reads the memories' Liberty from the bundle (``build/x8_1g_lp/handoff/macros/``).
- Flat timing passes with +37.5 ps setup at SS and +6.8 ps hold at FF; scan shift with flop order on all 18 chains and
  the tile's two, the four-state run and the pins against release 1.1's abstracts pass on the revision's final layouts.

Open for the revision:

- The west inputs' hold buffers stay. The port delays count from a register that the constraints find nearest the mean
  arrival, in another unit, and the timer credits no common clock path to an input port, so the derates on both
  branches of the tree stand between hold at FF and setup at SS. One branch shared with that register was not built.
- The slower cells took 25 to 38 ps from the tile's worst classes (byte stage +44.2, modeler +38.0, estimator +40.4 ps
  against +69.9, +68.1 and +78.3 ps in the grade).
- ``core_clk`` arrives about 55 ps later at SS than in the grade (the top's Liberty views), which the chip's tree must
  allow for.
- The scan hops between the top's strips and their buffers stay as in the grade (case L2), and the core chain still
  crosses between the strips.
- The build has 8 x 33,782 + 50,850 = 321,106 placed instances (``make VARIANT=x8_1g_lp sizes``), 54.4% over the
  requirements' 208,000 (case D1), against 305,428 in the grade. Synthesis gave the tile 27,982 cells against the grade's
  26,673, although the RTL adds only the five gates, and the timing repair cells over all levels came to 38,843 against
  21,845, while the hold buffers fell from 14,221 to 6,501.
- The saving rests on the memory views' clock energy per edge, an estimate; as before, the memory views are typical
  only, the scan checks run at zero delay, the four-state run covers the power-up reset only, and mutant survivors of
  the kinds in Verification, Mutation check remain.

Targets of the low-power revision
---------------------------------

Timing is on extracted wires, setup at the slow corner (SS) and hold at the fast corner (FF), with 5% derates (10% on
the memories) and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on the
memories' typical-only timing views and power estimates are estimates. The table below is the low-power revision's (release 1.3): its figures are from the sign-off runs on ``tile-lp-3`` and ``top-lp-2``
(runs/lowpower_1g.rst) under the limits of ``signoff/t1_tile_1g_lp.limits.toml`` and
``signoff/fergana_t1_x8_1g_lp.limits.toml``. The RTL is the grade's (frozen at ``e7d6f86``) with the memory clock gates and
the readers' assertions, selected by the define ``T1_MEMORY_CLOCK_GATES``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - ``signoff run signoff/t1_tile_1g_lp.toml --record`` on ``tile-lp-3``, ``--release`` in the release run
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the check of levels on ``t1_tile_1g_lp`` and four goals (power among them)
     - ``signoff run signoff/fergana_t1_x8_1g_lp.toml --record`` on ``top-lp-2``, ``--release`` in the release run
   * - power
     - tile 25.0 mW, top 210 mW at most, on the workload
     - tile 22.8 mW, top 194.1 mW, of which 109.6 mW the memories
     - sign-off runs (goals), runs/power_1g_lp.rst, runs/memory_power_1g_lp.rst
   * - period
     - 1.000 ns, port budgets in absolute time
     - 722 ps west, 500 ps east, 5 ns south
     - ``constraints/*_1g.sdc``
   * - die area
     - tile 12,500 um2, top 138,000 um2 at most
     - tile 12,422 um2, top 134,097 um2, outlines and pins of release 1.1
     - sign-off runs (goals), ``make VARIANT=x8_1g_lp pins-against-x8``
   * - throughput
     - 0.973 decisions per tile per cycle; 7.0 a cycle on the mixed-size load
     - 0.9937 (7.9493 a cycle); 7.2121 a cycle over 8 tiles
     - top bench runs ``workload`` and ``three_tiles`` at 1.000 ns
   * - tile timing
     - setup and hold met in both modes at every corner
     - +47.5 ps setup, +10.0 ps hold
     - tile sign-off run
   * - top timing
     - setup and hold met in both modes at every corner
     - +36.9 ps setup, +5.4 ps hold, tiles by their timing views
     - top sign-off run
   * - port groups
     - timed one by one
     - west inputs +44.0 ps, ``coef_ready`` +54.3 ps, ``pkt_ready`` +75.7 ps, ``pkt_*`` +222.7 ps setup at SS; hold at FF +13.4 ps or more
     - ``make VARIANT=x8_1g_lp path-classes``
   * - flat timing
     - the whole hierarchy, both modes, slow and fast corners
     - +37.5 ps setup (func, SS), +6.8 ps hold (FF)
     - ``make VARIANT=x8_1g_lp flat-timing``
   * - clock at the tile boundary
     - balanced, or a stated budget
     - tile port registers 5.4 ps before the top's at SS and 6.7 ps before at FF
     - ``make VARIANT=x8_1g_lp flat-timing``
   * - size
     - listed, against the requirements' 208,000
     - 8 x 33,782 + 50,850 = 321,106 instances, 54.4% over (design review D1)
     - ``make VARIANT=x8_1g_lp sizes``
   * - tile size, top size
     - 48,000 and 32,000 cells at most
     - 27,982 and 30,874 cells at synthesis
     - sign-off runs
   * - die
     - about 2:1, channels of 12 um at most
     - 2.000, channels of 9.99 and 11.88 um
     - ``make VARIANT=x8_1g_lp targets``
   * - threshold shares
     - SLVT 28% at most
     - SLVT 2.35% over the chip (tile 1.81%, top 5.36%); RVT 79.8% (tile 84.1%, top 55.8%)
     - ``make VARIANT=x8_1g_lp targets``, ``scripts/slvt_units.py``
   * - tile utilization
     - 54% at start
     - 54.56% at the floorplan, 57.12% routed
     - ``make VARIANT=x8_1g_lp targets``
   * - IR drop
     - 3% per rail, 1% in a tile and 2% at the top
     - tile 0.294%, top 1.53%, 1.826% together on VDD (1.742% on VSS)
     - sign-off runs, ``make VARIANT=x8_1g_lp targets``
   * - memories
     - 40
     - 40: 24 ``fakeram_256x64``, 16 ``fakeram7_64x28``
     - ``make VARIANT=x8_1g_lp targets``
   * - memory clock gates
     - each memory edge only when enabled; the readers take the word in the cycle after the read
     - 12.85%, 2.18% and 0.80% of the edges pass on the workload; every reader's assertion holds and catches its mutant
     - ``scripts/gate_activity.py``, ``scripts/reader_assertions.py``
   * - hold at the memories
     - no more hold buffers in front of the memories than in the grade
     - 192 against 451 in ``tile-1g-2``
     - ``make VARIANT=x8_1g_lp memory-hold``
   * - coefficient read latency
     - 4 cycles at most
     - 2 cycles on all 2,032 reads of the final tile netlist
     - ``make VARIANT=x8_1g_lp latency-final``
   * - scan
     - every chain shifts, in the order of its description
     - 2 chains of 3,221 flops in the tile; 18 chains at the top
     - ``make VARIANT=x8_1g_lp scan-tile scan-top``
   * - scan enable tree
     - 64 enables a net, on the final layouts
     - 43 at most in the tile, 64 at the top; the memory gates' test enable tied low
     - ``make VARIANT=x8_1g_lp scan-enable-final``
   * - reset
     - no control output unknown after reset
     - none; the memory gates' latches start unknown with the others
     - ``make VARIANT=x8_1g_lp reset-x-tile reset-x-top``
   * - hand-off views
     - read back equal to the flow within 1 ps
     - equal in both modes at SS and FF, both levels; supply pins on M6 (tile) and M9 (top) only, in the bundle and the build's abstracts
     - ``make VARIANT=x8_1g_lp handoff``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20
     - sign-off runs
   * - coverage
     - 90% of lines and branches
     - top 98.2% and 97.2%, tile 97.7% and 96.8%
     - sign-off runs

Release 1.2
===========

Release 1.2 adds the 1.0 GHz grade of the eight-tile build. The grade has the same RTL, outlines, pins and limits as
release 1.1, with ``core_clk`` at 1.000 ns, which gives 8.0 G decisions/s at the peak and 7.2 G/s on the mixed-size
load (plan, Speed grade at 1.0 GHz). It is built by ``make VARIANT=x8_1g ...`` under ``build/x8_1g/`` and signed off as
``t1_tile_1g`` and ``fergana_t1_x8_1g``. Its routed top (run top-1g-8, ``runs/fergana_t1_x8_1g_final.png``) and tile
(run tile-1g-2, ``runs/t1_tile_1g_final.png``) look like release 1.1's.

The release holds three builds. Releases 1.0 and 1.1 are unchanged. Their netlists, final DEFs and GDS files rebuild bit
for bit from this release's code, and their figures and sign-off stand. The release's code is commit ``b2dbdb0``, and
later commits change only documents. The release run was made on a clean clone with an empty HOME, beside the locked
limits (run record "Release 1.2 run"). In it ``make signoff-1g SIGNOFF_FLAGS=--release`` passed all 23 steps in
4,263 s, with both levels at SIGNOFF PASS under the release bars and the records at 18 of 18 and 35 of 35. The grade's
hand-off and hand-off-bad targets passed as well, and releases 1.0 and 1.1 rebuilt with all netlist, DEF and GDS hashes
equal to those of their releases.

.. list-table:: Builds of release 1.2
   :header-rows: 1

   * -
     - release 1.0
     - release 1.1, eight tiles
     - release 1.2, 1.0 GHz grade
   * - layouts
     - ``tile-9``, ``top-17``
     - ``tile-x8-1``, ``top-x8-6``
     - ``tile-1g-2``, ``top-1g-8``
   * - period of ``core_clk``
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - sign-off
     - ``make signoff``
     - ``make signoff-x8``
     - ``make signoff-1g`` (``signoff/t1_tile_1g.toml``, ``signoff/fergana_t1_x8_1g.toml``), with the floorplan and
       scan enable checks
   * - hand-off
     - ``make handoff``, ``build/handoff/``
     - ``make VARIANT=x8 handoff``, ``build/x8/handoff/``
     - ``make VARIANT=x8_1g handoff``, ``build/x8_1g/handoff/``
   * - figures from
     - commit ``ced7455`` (run record "Release 1.0 run"), rebuilt at ``080512a``
     - commit ``15480cb`` (run record "Release 1.1 run")
     - commit ``b2dbdb0`` (run records "Layout and sign-off of the 1.0 GHz grade" and "Release 1.2 run")

Closed for the grade:

- Both levels are signed off (SIGNOFF PASS). The tile has +69.4 ps setup and +9.1 ps hold. The top has +13.3 ps setup,
  +6.3 ps hold and 298.1 mW, and its 29 checks include the check of levels on ``t1_tile_1g`` and the three goals.
- Flat timing across the hierarchy passes with +6.2 ps setup at SS and +8.4 ps hold at FF. Scan shift with flop order
  on all 18 top chains and the tile's two, the four-state run and the read latency (2 cycles) pass on the grade's final
  netlists.
- Every port group is timed at placement and on the final levels, with west and east beside each other (run record
  "Layout and sign-off of the 1.0 GHz grade", Design review case G2). The coefficient inputs with ``coef_ready`` and the
  logic that ``pkt_ready`` reaches stand in fences opposite their pins. The pins keep the bands, order and layers of
  release 1.1 (``make VARIANT=x8_1g pins-against-x8``, case G3).
- The shift-mode hold repair mends only the ends that miss. On the same placement this took the top from 1,426 to 757
  hold buffers and the west inputs from -19.5 to +11.7 ps.
- The SLVT share is 1.25% over the chip (tile 0.52%, top 5.24%). The grade's run record gives it by unit.
- IR drop with the memories at 3.34 and 1.12 mW is 0.912% in the tile, against its 1.0% on release 1.1's mesh, and
  1.809% at the top, against its 2.0%. Together they give 2.721% on VDD (2.641% on VSS).
- The scan enable tree is bounded at 64 enables a net on the final layouts of both levels (``make scan-enable-final``).
- The grade has no spare cells (case G1).
- The workload gives 0.9937 decisions per tile per cycle, and the mixed-size load 7.2121 decisions a cycle over eight
  tiles against the goal of 7.0.

Open for the grade:

- The west inputs keep the least setup slack of the top, +6.2 ps flat and +18.4 ps in the timing session. Hold at FF
  needs seven buffers on each, while the skid registers are clocked 30 ps early at SS and 42 ps late at FF against the
  port delays' reference register.
- The chain-order setting (``SCAN_GROUP_GAP``) did not do what it was meant to. The top's core chain still crosses
  between the strips 52 times, and the placement's repair buffers the hops (run record "Layout and sign-off of the
  1.0 GHz grade", Open).
- The build has 8 x 32,000 + 49,428 = 305,428 placed instances (``make VARIANT=x8_1g sizes``), 46.8% over the
  requirements' 208,000, as in release 1.1 (Design review case D1).
- As in release 1.1, the memory views are typical only and memory power is estimated, the scan checks run at zero
  delay, the four-state run covers the power-up reset only, and mutant survivors of the kinds in Verification,
  Mutation check remain.

The open items of releases 1.0 and 1.1 are unchanged and listed under those releases. The bound on the scan enable tree,
which release 1.1 checked on the placed database only, is settled for the grade. Its clock tree and routing stages bound
the tree again, and its final layouts are checked. The released layouts keep their trees, whose widest nets drive 126
enables in ``tile-9``, 82 in ``tile-x8-1``, 41 in ``top-17`` and 64 in ``top-x8-6``.

Targets of the 1.0 GHz grade
----------------------------

Timing is on extracted wires at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10%
on the memories and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on
the memories' typical-only timing views and power estimates are estimates. The RTL is frozen at ``e7d6f86``.

The grade's figures are from its layouts ``tile-1g-2`` and ``top-1g-8`` and the whole sign-off runs on them, with
``core_clk`` at 1.000 ns (run record "Layout and sign-off of the 1.0 GHz grade"). The limits are those of
``signoff/t1_tile_1g.limits.toml`` and ``signoff/fergana_t1_x8_1g.limits.toml``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - ``signoff run signoff/t1_tile_1g.toml --record`` on ``tile-1g-2``, ``--release`` in the release run
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the check of levels on ``t1_tile_1g`` and three goals among them
     - ``signoff run signoff/fergana_t1_x8_1g.toml --record`` on ``top-1g-8``, ``--release`` in the release run
   * - period
     - 1.000 ns, port budgets in absolute time
     - 722 ps west, 500 ps east, 5 ns south
     - ``constraints/*_1g.sdc``
   * - die area
     - tile 12,500 um2, top 138,000 um2 at most
     - tile 12,422 um2, top 134,097 um2, outlines and pins of release 1.1
     - sign-off runs (goals), ``make VARIANT=x8_1g pins-against-x8``
   * - throughput
     - 0.973 decisions per tile per cycle, and 7.0 a cycle on the mixed-size load
     - 0.9937 (7.9493 a cycle), and 7.2121 a cycle over 8 tiles
     - top bench runs ``workload`` and ``three_tiles`` at 1.000 ns
   * - tile timing
     - setup and hold met in both modes at every corner
     - +69.4 ps setup, +9.1 ps hold
     - tile sign-off run
   * - top timing
     - setup and hold met in both modes at every corner
     - +13.3 ps setup, +6.3 ps hold, tiles by their timing views
     - top sign-off run
   * - port groups
     - timed one by one
     - west inputs +18.4 ps, ``coef_ready`` +62.3 ps, ``pkt_ready`` +92.0 ps, ``pkt_*`` +262.0 ps setup at SS, hold at
       FF +14.6 ps or more
     - ``make VARIANT=x8_1g path-classes`` (run record "Layout and sign-off of the 1.0 GHz grade")
   * - flat timing
     - the whole hierarchy, both modes, slow and fast corners
     - +6.2 ps setup (func, SS), +8.4 ps hold (FF)
     - ``make VARIANT=x8_1g flat-timing``
   * - clock at the tile boundary
     - balanced, or a stated budget
     - tile port registers 2.1 ps before the top's at SS and 3.2 ps before at FF
     - ``make VARIANT=x8_1g flat-timing``
   * - size
     - listed, against the requirements' 208,000
     - 8 x 32,000 + 49,428 = 305,428 instances, 46.8% over (Design review case D1)
     - ``make VARIANT=x8_1g sizes``
   * - tile size, top size
     - 48,000 and 32,000 cells at most
     - 26,673 and 30,770 cells at synthesis
     - sign-off runs
   * - die
     - about 2:1, channels of 12 um at most
     - 2.000, channels of 9.99 and 11.88 um
     - ``make VARIANT=x8_1g targets``
   * - SLVT share
     - 28% at most
     - 1.25% over the chip (tile 0.52%, top 5.24%)
     - ``make VARIANT=x8_1g targets``
   * - tile utilization
     - 54% at start
     - 53.72% at the floorplan, 56.63% routed
     - ``make VARIANT=x8_1g targets``
   * - IR drop
     - 3% per rail, 1% in a tile and 2% at the top
     - tile 0.912%, top 1.809%, 2.721% together on VDD (2.641% on VSS)
     - sign-off runs, ``make VARIANT=x8_1g targets``
   * - power
     - estimate
     - tile 35.8 mW, top 298.1 mW, of which 210.9 mW the memories
     - sign-off runs (the grade's memory power record)
   * - memories
     - 40
     - 40: 24 ``fakeram_256x64``, 16 ``fakeram7_64x28``
     - ``make VARIANT=x8_1g targets``
   * - coefficient read latency
     - 4 cycles at most
     - 2 cycles on all 2,032 reads of the final tile netlist
     - ``make VARIANT=x8_1g latency-final``
   * - scan
     - every chain shifts, in the order of its description
     - 2 chains of 3,221 flops in the tile, 18 chains at the top
     - ``make VARIANT=x8_1g scan-tile scan-top``
   * - scan enable tree
     - 64 enables a net, on the final layouts
     - 64 at most in both levels
     - ``make VARIANT=x8_1g scan-enable-final``
   * - reset
     - no control output unknown after reset
     - none
     - ``make VARIANT=x8_1g reset-x-tile reset-x-top``
   * - hand-off views
     - read back equal to the flow within 1 ps
     - equal in both modes at SS and FF, both levels, supply pins on M6 (tile) and M9 (top) only
     - ``make VARIANT=x8_1g handoff``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20
     - sign-off runs
   * - coverage
     - 90% of lines and branches
     - top 98.2% and 97.2%, tile 97.7% and 96.8%
     - sign-off runs

Release 1.1
===========

Release 1.1 adds the eight-tile derivative. It is built from the same RTL with ``N_TILES`` = 8 for seven decisions a
sample (7.2 G decisions/s at the peak), by ``make VARIANT=x8 ...`` under ``build/x8/``, and signed off as
``t1_tile-x8`` and ``fergana_t1_x8``. Its routed top (run top-x8-6, ``runs/fergana_t1_x8_final.png``) has two rows of
four square tiles (run tile-x8-1, ``runs/t1_tile-x8_final.png``). The labelled pictures are
``runs/t1_tile-x8_floorplan.png`` and ``runs/fergana_t1_x8_floorplan.png``.

The release holds two builds. Release 1.0 (six tiles) is unchanged. Its RTL default, configurations and layouts are
those of release 1.0, and its netlists and final DEFs rebuild bit for bit. The release's code is commit ``15480cb``,
and later commits change only documents. The release runs were made on clean clones (run record "Release 1.1 run"),
the derivative's at that commit and release 1.0's at ``080512a``. That commit differs from ``15480cb`` only in the
derivative's sign-off record and pictures, which release 1.0's build and sign-off do not read.

.. list-table:: Builds of release 1.1
   :header-rows: 1

   * -
     - release 1.0
     - eight-tile derivative
   * - layouts
     - ``tile-9``, ``top-17``
     - ``tile-x8-1``, ``top-x8-6``
   * - sign-off
     - ``make signoff`` (``signoff/t1_tile.toml``, ``signoff/fergana_t1.toml``)
     - ``make signoff-x8`` (``signoff/t1_tile-x8.toml``, ``signoff/fergana_t1_x8.toml``)
   * - hand-off
     - ``make handoff``, bundle in ``build/handoff/``
     - ``make VARIANT=x8 handoff``, bundle in ``build/x8/handoff/``
   * - figures from
     - commit ``ced7455`` (run record "Release 1.0 run"), rebuilt and signed off again at ``080512a`` (run record
       "Release 1.1 run")
     - commit ``15480cb`` (run records "Release 1.1 run" and "Sign-off of the eight-tile build")

Closed in release 1.1:

- Both builds passed their release runs on clean clones with an empty HOME, beside the locked limits (run record
  "Release 1.1 run"). For release 1.0, ``make signoff SIGNOFF_FLAGS=--release`` passed 19 steps with both levels at
  SIGNOFF PASS and every netlist, DEF and GDS hash equal to release 1.0's. For the derivative,
  ``make signoff-x8 SIGNOFF_FLAGS=--release`` passed 19 steps. Each was followed by its hand-off and hand-off-bad
  targets.
- The derivative is signed off at both levels (SIGNOFF PASS, with the top's check of levels on ``t1_tile-x8``). Flat
  timing, scan shift with flop order on all 18 chains, the four-state run, the read latency and the layout targets
  pass.
- Its workload run gives 0.9937 decisions per tile per cycle at eight tiles, over the goal of 0.973, with no RTL change.
- One define (``FT_N_TILES``) sets the tile count for simulation, synthesis, equivalence and the floorplan.
- The abstracts in both bundles have supply pins only on the layer where the parent joins (M6 for the tile, M9 for the
  top), and ``make handoff`` fails on a stray supply shape (``make abstract-bad``).
- The bundles carry the memories' released LEF and Liberty with their hashes, and the tile's read-back reads them
  there.
- In the derivative the configuration unit's budget and coding-pass limit sets sit in the east strip beside their
  consumers, and the top's repair cells fell from 11,467 to 10,804 (run record "Configuration unit placement in the
  eight-tile derivative").
- The placement bounds the scan enable tree at 64 enables a net. The first routed derivative top (``top-x8-5``) had
  nets of 67 and 65, which the floorplan check of the continuous-integration set found, and ``top-x8-6`` splits them
  behind four buffers (plan, Test and clock gating). Release 1.0's layouts and the derivative's tile are unchanged by
  it.

Open in the derivative, with the reason:

- It has 307,129 placed instances, 47.7% over the requirements' 208,000. That figure rested on first estimates, and the
  six-tile release stays the sizing build (plan, Eight-tile derivative, Sizes, and Design review case D1).
- The mixed-size load on all eight tiles gives 0.9027 (six tiles give 0.9598), because one input stream feeds more
  tiles that each hold two blocks (run record "Throughput on mixed-size loads"). No probe was run at eight tiles.
- Moving the weight sets west as well put the long wires onto the ring node's update bus instead and raised the repair
  count, so they stay in the south margin (run record "Configuration unit placement in the eight-tile derivative").

Open in both builds of release 1.1:

- The memories' timing views are typical only, and memory power is Liberty's figure plus an estimate. The scan checks
  run at zero delay and the four-state run covers the power-up reset only. Mutant survivors of the kinds in
  Verification, Mutation check remain. At the top of release 1.0 the tiles' port registers are clocked 11 ps early at
  FF, which is kept as a budget. In the derivative they are 6.4 ps early at SS and 2.6 ps early at FF.
- The bound on the scan enable tree holds on the placed database only. The clock tree stage's repair reshapes the tree,
  and on the final layouts its widest net drives 126 enables in ``tile-9``, 82 in ``tile-x8-1``, 41 in ``top-17`` and 64
  in ``top-x8-6``. The electrical checks of sign-off pass and no limit bounds this fanout, but the bound is not checked
  after placement, and ``make signoff-x8`` runs no floorplan check (the CI set does).

Targets of the eight-tile derivative
------------------------------------

The conditions are those of the 1.0 GHz grade's targets above, with ``core_clk`` at 1.111 ns. Figures are from the
derivative's layouts ``tile-x8-1`` and ``top-x8-6`` and the whole sign-off runs on them (run record "Sign-off of the
eight-tile build"). The limits are those of ``signoff/t1_tile.limits.toml`` and ``signoff/fergana_t1_x8.limits.toml``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed, the die-area goal among them, and 29 with the release bars
     - ``signoff run signoff/t1_tile-x8.toml --record`` on ``tile-x8-1``, ``--release`` in the release run
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the check of levels on ``t1_tile-x8`` and the die-area goal among them, and 30
       with the release bars
     - ``signoff run signoff/fergana_t1_x8.toml --record`` on ``top-x8-6``, ``--release`` in the release run
   * - die area
     - tile 12,500 um2, top 138,000 um2 at most
     - tile 12,422 um2 (111.40 x 111.51 um), top 134,097 um2 (517.89 x 258.93 um)
     - both sign-off runs (goals)
   * - throughput
     - 0.973 decisions per tile per cycle
     - 0.9937 (7.9492 a cycle over 8 tiles)
     - top bench run ``workload`` at eight tiles, RTL (``make bench-top-x8``)
   * - throughput off the workload
     - listed
     - mixed sizes: 0.9027 on all 8 tiles, 0.9775 at 3, 0.8387 at 5
     - loads of run ``three_tiles`` at eight tiles (run record "Throughput on mixed-size loads")
   * - tile timing
     - setup and hold met in both modes at every corner
     - +102.1 ps setup, +8.2 ps hold
     - tile sign-off run
   * - top timing
     - setup and hold met in both modes at every corner
     - +80.9 ps setup, +10.1 ps hold, tiles by their timing views
     - top sign-off run
   * - flat timing
     - the whole hierarchy, both modes, slow and fast corners
     - +80.0 ps setup (func, SS), +7.9 ps hold (FF)
     - ``make VARIANT=x8 flat-timing``
   * - clock at the tile boundary
     - balanced, or a stated budget
     - tile port registers 6.4 ps before the top's at SS and 2.6 ps before at FF (mean arrivals), crossing paths keep
       568.0 ps setup and 37.7 ps hold
     - ``make VARIANT=x8 flat-timing``
   * - size
     - listed, against the requirements' 208,000
     - 8 x 32,365 + 48,209 = 307,129 instances, 47.7% over (Design review case D1)
     - ``make VARIANT=x8 sizes`` (plan, Eight-tile derivative, Sizes)
   * - tile size, top size
     - 48,000 and 32,000 cells at most
     - 27,224 and 30,236 cells at synthesis
     - sign-off runs
   * - die
     - about 2:1, channels of 12 um at most
     - 2.000, channels of 9.99 and 11.88 um
     - ``make VARIANT=x8 targets``
   * - SLVT share
     - 28% at most
     - 0.95% over the chip (tile 0.34%, top 4.41%)
     - ``make VARIANT=x8 targets``
   * - tile utilization
     - 54% at start
     - 53.93% at the floorplan, 56.73% routed
     - ``make VARIANT=x8 targets``
   * - IR drop
     - 3% per rail, 1% in a tile and 2% at the top
     - tile 0.82%, top 1.48%, 2.30% together on VSS (2.24% on VDD)
     - sign-off runs, ``make VARIANT=x8 targets``
   * - power
     - estimate
     - tile 32.3 mW, top 269.2 mW, of which 190.1 mW the memories
     - sign-off runs (the derivative's memory power record)
   * - memories
     - 40
     - 40: 24 ``fakeram_256x64``, 16 ``fakeram7_64x28``
     - ``make VARIANT=x8 targets``
   * - coefficient read latency
     - 4 cycles at most
     - 2 cycles on all 2,032 reads of the final tile netlist
     - ``make VARIANT=x8 latency-final``
   * - scan
     - every chain shifts, in the order of its description
     - 2 chains of 3,221 flops in the tile, 18 chains at the top
     - ``make VARIANT=x8 scan-tile scan-top``
   * - reset
     - no control output unknown after reset
     - none, and ``coef_ready`` rises 39 core cycles after release
     - ``make VARIANT=x8 reset-x-tile reset-x-top``
   * - hand-off views
     - read back equal to the flow within 1 ps
     - equal in both modes at SS and FF, both levels, supply pins on M6 (tile) and M9 (top) only
     - ``make VARIANT=x8 handoff``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20
     - sign-off runs
   * - coverage
     - 90% of lines and branches
     - top 98.2% and 97.2%
     - top sign-off run

Release 1.0
===========

Release 1.0 builds the cluster at 0.9 GHz as six tiles and a top level (``fergana_t1``). In the routed top (run top-17,
``runs/fergana_t1_final.png``) the six tiles stand in two rows, the lower row mirrored so that both face the central
channel. The distributor sits in the west strip, the allocator and header builder in the east strip and the ring node
in the south margin. Inside each tile (run tile-9, ``runs/t1_tile_final.png``) the two coefficient banks face each
other across the bank-select channel, and the output ring faces the two stacked record memories. Larger pictures, with
the memories labelled by role and the tiles by index, are ``runs/t1_tile_floorplan.png`` and
``runs/fergana_t1_floorplan.png`` (``make pictures-large``).

The release's figures come from commit ``ced74555a9da70e182cbc5670570e97729b9ab1a`` and the layouts ``tile-9`` and
``top-17``. A clean clone of that commit rebuilt both levels bit for bit and passed ``make signoff
SIGNOFF_FLAGS=--release`` (19 steps, SIGNOFF PASS with the release bars at both levels), ``make handoff`` and ``make
handoff-bad`` (run record "Release 1.0 run"). Chip integration takes the hand-off views, the rebank note (Coefficient
buffer rebank) and the integration notes (Chip integration).

Closed for release 1.0:

- Both levels are signed off with the release bars, ``signoff/pending`` is empty and the die-area goals are met.
- Flat timing, scan shift with flop order, the four-state reset, the read latency and the layout targets pass on the
  final layouts.
- The hand-off views read back to the flow's worst slacks in both modes at SS and FF.
- Sizes from the routed levels, memory power per check, the clock at the tile boundary and throughput off the workload
  are recorded.

Open in release 1.0, with the reason:

- The mixed-size load at six tiles gives 0.9598 decisions per tile per cycle, below the 0.973 that the workload run
  meets. Its small region has fifteen times a frame's share of partial blocks. The work-based tile choice beats the
  rotation on every load, and two other choices, tried in a scratch build, did no better, because the idle time comes
  from the two-block buffer and the in-order input (run record "Throughput on mixed-size loads"). At three and five
  tiles only completion is required.
- At the fast corner the tiles' port registers are clocked 11 ps before the top's. This is kept as a budget, because
  one tree cannot balance both corners (run record "Clock of the top against the tiles").
- The memories have typical-only timing views, and their power is Liberty's figure plus the specification's estimate.
  The memory paths, power and IR drop are therefore estimates.
- Mutant survivors of the kinds explained in Verification, Mutation check remain (hull stack places, clock-gate linger
  count, MQ context reset term, readback ring bound).
- The scan checks run at zero delay, and the four-state run covers the power-up reset only.
- The tile's hand-off read-back reads the memories' Liberty from the build's released macro set, which is not in the
  bundle (fixed in release 1.1).
- The top's abstract shows supply strap ends on M8, M6, M2 and M1 at its west edge (fixed in release 1.1).

Targets of release 1.0
----------------------

The conditions are those of the 1.0 GHz grade's targets above, with ``core_clk`` at 1.111 ns. Figures are from the
layouts ``tile-9`` and ``top-17`` and the whole sign-off runs on them.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, tile
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed, the die-area goal among them, and 29 with the release bars
     - ``signoff run signoff/t1_tile.toml --record`` on ``tile-9`` (run record "Sign-off of the tile"), ``--release``
       in the release run
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the tile's run and the die-area goal among them, and 30 with the release bars
     - ``signoff run signoff/fergana_t1.toml --record`` on ``top-17`` (run record "Sign-off of the top"),
       ``--release`` in the release run
   * - die area
     - tile 12,500 um2, top 104,700 um2 at most
     - tile 12,442 um2, top 104,109 um2
     - both sign-off runs (goals)
   * - throughput
     - 0.973 decisions per tile per cycle
     - 0.9950 (5.970 a cycle over 6 tiles)
     - top bench run ``workload``, RTL
   * - throughput off the workload
     - listed
     - mixed sizes: 0.9598 at 6 tiles, 0.9774 at 3, 0.8485 at 5, where the rotation gives 0.8683, 0.9034, 0.6222
     - loads of the top bench run ``three_tiles`` (run record "Throughput on mixed-size loads")
   * - tile timing
     - setup and hold met in both modes at every corner
     - +86.0 ps setup, +9.1 ps hold
     - tile sign-off run
   * - top timing
     - setup and hold met in both modes at every corner
     - +86.0 ps setup, +10.0 ps hold, tiles by their timing views
     - top sign-off run
   * - flat timing
     - the whole hierarchy, both modes, slow and fast corners
     - +76.9 ps setup (func, SS), +9.3 ps hold (FF)
     - ``make flat-timing`` on ``tile-9`` and ``top-17``
   * - clock at the tile boundary
     - balanced, or a stated budget
     - tile port registers within 1 ps of the top's at SS, 11 ps early at FF (the budget), crossing paths keep 543.6 ps
       setup and 34.7 ps hold
     - ``make flat-timing`` (run record "Clock of the top against the tiles")
   * - tile count
     - 6 to 8, nearest 208,000 placed instances
     - 6: 6 x 32,472 + 47,705 = 242,537 instances, fillers left out
     - ``make sizes`` on ``tile-9`` and ``top-17`` (run record "Tile count")
   * - tile size
     - 48,000 cells at most
     - 27,224 cells at synthesis
     - tile sign-off run
   * - top size
     - 32,000 cells at most
     - 28,204 cells at synthesis, 9,293 of them in the header builder
     - top sign-off run, run record "Tile count"
   * - tile utilization
     - 54% at start
     - 53.9% at the floorplan, 56.8% routed
     - ``make targets``
   * - die
     - about 2:1, channels of 12 um at most
     - 456.3 x 228.2 um (2.000), channels of 10.00 and 11.93 um
     - ``make targets`` on ``top-17``
   * - SLVT share
     - 28% at most
     - 0.93% over the chip (tile 0.35%, top 3.4%)
     - ``make targets``
   * - IR drop
     - 3% per rail, 1% in a tile and 2% at the top
     - tile 0.80%, top 1.10%, 1.90% together, with 5.55 mW a ``fakeram_256x64`` and 3.55 mW a ``fakeram7_64x28``
     - sign-off runs, ``make targets`` (release 1.0's memory power record)
   * - power
     - estimate
     - tile 32.3 mW, of which 23.8 mW the memories, and top 203.9 mW
     - sign-off runs
   * - memories
     - 256x128 withdrawn
     - 30 memories: 18 ``fakeram_256x64``, 12 ``fakeram7_64x28``
     - ``make targets`` (Coefficient buffer rebank)
   * - coefficient read latency
     - 4 cycles at most
     - 2 cycles on all 2,032 reads of the final tile netlist
     - ``make latency-final``
   * - scan
     - every chain shifts, in the order of its description
     - 2 chains of 3,221 flops in the tile, 14 chains at the top
     - ``make scan-tile scan-top`` on the final netlists
   * - reset
     - no control output unknown after reset
     - none, from gated groups at X
     - ``make reset-x-tile reset-x-top`` on the final netlists
   * - hand-off views
     - read back equal to the flow within 1 ps
     - equal in both modes at SS and FF, both levels
     - ``make handoff``
   * - benches
     - BENCH PASS at both levels
     - 12 top runs and 6 tile runs pass
     - ``make bench``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - top 28 of 30 and 17 of 20, tile 30 of 30 and 19 of 20
     - sign-off runs
   * - coverage
     - 90% of lines and branches
     - top 98.2% and 97.2%, tile 97.7% and 96.8%
     - sign-off runs
   * - CI
     - about 20 minutes
     - 14 min 38 s on a clean clone, 19 steps with the derivative's (release 1.0's 16 steps took 14 min 46 s)
     - ``.ci/run``
