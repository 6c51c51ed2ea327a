# Wire estimates: the platform's, with clock wires taken as M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire has three times the resistance of M5, where the
# trunks run. The leaf nets run on M2 to M4, so the tree reads about 65 ps
# later on the global routes than on this estimate.
set_wire_rc -clock -layer M5
