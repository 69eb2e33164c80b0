# ============================================================================
# mbist.sdc    Memory BIST at speed
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The BIST path is not selected by case analysis. Holding the BIST active
# register by case analysis removed the mission paths through the buffer's
# write and read multiplexers and left 13,676 endpoints unconstrained in
# OpenSTA, so this mode times every path of the mission mode, the BIST paths
# included, at the mission clock.
