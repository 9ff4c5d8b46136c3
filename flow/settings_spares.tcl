# ----------------------------------------------------------------------
# settings_spares.tcl   Settings of the spare cell stages
# ----------------------------------------------------------------------

# ======================================================================
# Groups
# ======================================================================

set spare_prefix        spare_
set spare_fix_prefix    spare_fix_

# Cell name, master and the tie of its inputs. Inputs of the NAND2s and
# the OAI22 go high and every other input low, so that both tie cells
# have loads and every output rests at a known level.
set spare_cells {
    ff0    SDFHx1_ASAP7_75t_L    lo
    ff1    SDFHx1_ASAP7_75t_L    lo
    gate   ICGx1_ASAP7_75t_L     lo
    nand0  NAND2x1_ASAP7_75t_L   hi
    nand1  NAND2x1_ASAP7_75t_L   hi
    nor0   NOR2x1_ASAP7_75t_L    lo
    nor1   NOR2x1_ASAP7_75t_L    lo
    aoi22  AOI22x1_ASAP7_75t_L   lo
    oai22  OAI22x1_ASAP7_75t_L   hi
    xor    XOR2x1_ASAP7_75t_L    lo
    inv0   INVx1_ASAP7_75t_L     lo
    inv1   INVx1_ASAP7_75t_L     lo
    buf    BUFx4_ASAP7_75t_L     lo
    dly0   BUFx2_ASAP7_75t_L     lo
    dly1   BUFx2_ASAP7_75t_L     lo
    tielo  TIELOx1_ASAP7_75t_L   -
    tiehi  TIEHIx1_ASAP7_75t_L   -
}

# ======================================================================
# Grid
# ======================================================================

# Grid pitch (um) over the core. A point is used when its grid cell holds
# logic of release 1.2, so that the logic beside the keep-out and above
# it between the SRAMs is served too.
set spare_pitch         20.0

# Every cell of a group lies within this distance (um) of its point, or
# the point moves to the nearest place that holds the group.
set spare_cluster_reach 3.0
set spare_move_step     0.54
set spare_move_limit    40.0

# ======================================================================
# Clock taps
# ======================================================================

# Tree nets tried for each spare gate, nearest first. A tap is ranked
# by its flip-flops' arrival, outside the register spread first and then
# against the mean, and by what the added load costs the existing ends
# on the net: every ps of hold lost counts as much as this many ps off
# the mean, and slack below the margins as much as an arrival outside
# the spread. The placement estimate prices the new wire low, so every
# um from the gate to the net's nearest sink counts, and a net that
# already feeds a spare gate counts extra.
set spare_tap_candidates 24
set spare_mean_weight    0.5
set spare_wire_weight    3.0
set spare_hold_weight    20.0
set spare_shared_penalty 30.0
set spare_hold_margin    10.0
set spare_setup_margin   40.0

# ======================================================================
# Distance
# ======================================================================

# Greatest Manhattan distance (um) from a placed logic cell to the centre
# of a complete group
set spare_distance_limit 22.0
