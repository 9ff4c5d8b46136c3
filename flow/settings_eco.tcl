# ----------------------------------------------------------------------
# settings_eco.tcl   Settings of the release 1.2 ECO stages
# ----------------------------------------------------------------------

# ======================================================================
# Clock taps
# ======================================================================

# Tree nets tried for each new clock gate, nearest first
set eco_tap_candidates  12

# ======================================================================
# Repair
# ======================================================================

# Setup is mended below the release target only, so that no path of
# release 1.1 (42.9 ps at SS on its final layout) is touched. Hold keeps
# the routed ECO's margin.
set eco_range_setup_margin 40

# ======================================================================
# Placement
# ======================================================================

# Rounds in which every new cell moves to the mean of its neighbours
set eco_settle_rounds   40

# ======================================================================
# Clock gates
# ======================================================================

# Gate master by the most flip-flops behind it. The largest drives the
# 31 flip-flops of the output stage's bounds within the clock slew limit.
set eco_gate_masters    {8 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 64 ICGx8DC_ASAP7_75t_L}
