# Parasitic estimates for placement and repair
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire figure (51 ohm/um) averages the low layers.
# Clock wires are estimated on M5 (19 ohm/um) instead, where the tree's
# trunks are meant to run.
set_wire_rc -clock -layer M5
