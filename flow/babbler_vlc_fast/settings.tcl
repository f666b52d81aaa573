# SLVT cells take fillers of their own threshold voltage
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# extraction
# The router's extraction gives 4 to 20% more capacitance per unit length on M2, M3 and M5 than
# sign-off's and 2 to 7% less on M6 and M7, which carry the clock trunk, so the grade extracts in a
# session of sign-off's extractor from each stage's DEF.
set extraction_session 1

# ECO stage, capture pass
# The block's 20 ps covered the later trunk in sign-off's extraction. With that extraction here, the
# crossings between clk and sys_clk are repaired against the constraints' own 8 ps like every path.
set crossing_hold_uncertainty 8

# ECO stage, parasitics before the constraints, as sign-off reads them
set parasitics_first 1

# ECO stage, hold floor
# On the same parasitics the router's timer reads hold up to 0.87 ps above sign-off's timer (every end
# within 60 ps at FF in func, shift and capture on the third run's layout, the largest on SRAM inputs
# behind the buffers that drive the SRAM clock pins), so an end that the flow reads under 1 ps is a
# miss and is repaired to the hold margin.
set eco_hold_floor 1.0
