==========
Tile count
==========

``N_TILES`` is chosen so that the tiles and the top come nearest 208,000 placed instances,
counting the memories' hold buffers. The counts come from the placements tile-3 and top-8 (see
the run table); the hold buffers are the plan's estimate of five for each of a tile's 294 memory
inputs, since the clock tree and hold repair have not run yet.

.. list-table::
   :header-rows: 1

   * - item
     - synthesized cells
     - placed instances
   * - tile (5 memories, 2,024 taps and end caps, 28,278 cells)
     - 26,957
     - 30,307
   * - memory hold buffers per tile (estimate)
     -
     - 1,470
   * - top at six tiles (4,681 taps and end caps, 40,449 cells, tiles not counted)
     - 28,613
     - 45,130

.. list-table::
   :header-rows: 1

   * - N_TILES
     - placed instances
     - against 208,000
   * - 6
     - 6 x 31,777 + 45,130 = 235,792
     - +27,792 (+13%)
   * - 7
     - about 267,900
     - +59,900
   * - 8
     - about 300,200
     - +92,200

The top was synthesized at six, seven and eight tiles and its own cell count stayed within 2%
of 27,000, so the counts at seven and eight use the top placed at six. Six tiles come nearest,
with 30 memories and a peak of 5.4 G decisions/s (one decision per tile and cycle at 0.9 GHz).

A tile holds 26,957 cells against the plan's 24,000, and the top 28,613 against 16,000. The top's
placed count is high because the strips and margins hold many short row pieces (4,681 taps and
end caps) and because timing repair buffers the wires that cross the die.
