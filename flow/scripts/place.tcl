# ============================================================================
# place.tcl    Supply connections after each placement step
# ============================================================================

# Port buffers and the buffers of timing-driven placement and repair come
# without supply connections, so each step that adds cells ends with this.
global_connect
