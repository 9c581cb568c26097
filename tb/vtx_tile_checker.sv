// Tile invariants, bound to the tile's RTL units

// Bind to the units and never to vtx_tile, because the flat netlist keeps the name
// vtx_tile without these signals. A netlist run then has no unit to bind to.
bind vtx_sequencer vtx_tile_sequencer_check u_sequencer_check (.*);
bind vtx_result_port vtx_tile_result_check u_result_check (.*);
bind vtx_tile_feed_port vtx_tile_feed_check u_feed_check (.*);
