# ============================================================================
# global_connect.tcl  Supply pins of cells added since the grid
# ============================================================================

# Buffers from repair and the scan-out drivers come without supply
# connections, so the grid's rules are applied again.
global_connect
