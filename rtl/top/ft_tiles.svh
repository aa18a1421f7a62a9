// Tile count of the cluster top. The design description of a build sets FT_N_TILES (the eight-tile
// derivative gives 8); without it the top has six tiles. The benches of the top take the same define.
`ifndef FT_N_TILES
`define FT_N_TILES 6
`endif
