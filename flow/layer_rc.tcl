# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, since the trunks run on M6 and M7 and the
# platform's default clock resistance is three times that of M5.
set_wire_rc -clock -layer M5

# Give the power-only layers a resistance, because the platform has none
# for them and the drop analysis stops on that (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
