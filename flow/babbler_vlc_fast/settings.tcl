# SLVT cells take fillers of their own threshold voltage
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
