# ============================================================================
# fill.tcl : filler cells and supply connections after routing
# ============================================================================

# The stock fill step places fillers after this hook and writes the database
# without connecting them, which leaves every filler and every buffer from
# the route's repair off the supplies. Fillers are placed here instead and
# everything is connected, so the stock step finds no gap left to fill.
filler_placement $::env(FILL_CELLS)
global_connect
