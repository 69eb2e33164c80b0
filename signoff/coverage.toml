# ==============================================================================
# coverage.toml    Coverage exclusions of the Nsanje-BIE block
# ==============================================================================

# ------------------------------------------------------------------------------
# Memory BIST
# ------------------------------------------------------------------------------

# March C- writes every row before it reads it, and the mission logic has no
# access to the macros during a run, so a compare fails only on a faulty macro.
[[coverage.exclude]]
module = "bie_mbist"
text   = ["check_2 && mismatch"]
reason = "a FAIL bit needs a macro that returns other data than March C- wrote; the macro model has no faults and no port can inject one"
