# WIRE AND VIA RESISTANCE
# The platform's estimates serve for the wires. Its via resistances are a tenth of the kit's
# technology LEF (2 ohms a cut on Via1 to Via4 against 20), and extraction takes them from
# here, so the LEF's values are set again. With the platform's, the extracted nets had a sixth
# of sign-off's resistance, and the top's slow corner read up to 0.3 ns better than sign-off's.
source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
