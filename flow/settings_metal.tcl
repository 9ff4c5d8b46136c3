# ----------------------------------------------------------------------
# settings_metal.tcl   Settings of the metal-only change stage
# ----------------------------------------------------------------------

# ======================================================================
# Spare cells by function
# ======================================================================

# Each function of the plan with the spare cells that can make it, the
# first ones preferred: the cell's suffix in the group, its pins for the
# function's pins, and the tie of its other inputs.
set metal_kinds {
    NOR2 {
        {nor0   {A A B B Y Y}          {}}
        {nor1   {A A B B Y Y}          {}}
        {oai22  {A A1 B A2 Y Y}        {B1 high B2 high}}
    }
    NAND2 {
        {nand0  {A A B B Y Y}          {}}
        {nand1  {A A B B Y Y}          {}}
        {oai22  {A A1 B B1 Y Y}        {A2 low B2 low}}
    }
    INV {
        {inv0   {A A Y Y}              {}}
        {inv1   {A A Y Y}              {}}
        {xor    {A A Y Y}              {B high}}
        {nand0  {A A Y Y}              {B high}}
        {nand1  {A A Y Y}              {B high}}
    }
    AOI22 {
        {aoi22  {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}
    }
}

# A substitute costs as much as this many um of extra distance.
set metal_substitute_cost 4.0

# Tap roles with more nets than this are spread over the block and do
# not place a cell.
set metal_local_taps 10

# ======================================================================
# Hold
# ======================================================================

# New data and scan inputs below this hold slack (ps, FF, placement
# estimates) take the group's delay cells in series, at most two.
set metal_hold_margin 25.0
set metal_delay_cells {dly0 dly1}
