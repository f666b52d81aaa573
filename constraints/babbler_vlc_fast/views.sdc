# Mode func for the block's timing views. The top level times the cells that drive the block's inputs
# and clock pins, so the ports take no driving cell here; the model would count it a second time.
set port_driver ""

source constraints/babbler_vlc_fast/func.sdc
