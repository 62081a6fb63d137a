# -----------------------------------------------------------------------------
# pfe_top.base.toml  Base revision of the top
# -----------------------------------------------------------------------------

# The base is built from the RTL, so it has no [frozen] table, and its
# targets are the locked limits alone.
