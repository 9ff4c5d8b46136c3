# ----------------------------------------------------------------------
# mutant12_pair.ys   Miter of the golden and mutant block
# ----------------------------------------------------------------------

read_rtlil copies.il
read_verilog -formal pair.v
hierarchy -top pair
flatten
write_rtlil pair.il
