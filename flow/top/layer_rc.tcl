# Wire values of the platform, with resistance for the M8 and M9 grid

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the two top layers without resistance, which stops the
# grid's drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
