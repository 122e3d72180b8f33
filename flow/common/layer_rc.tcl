# VIA RESISTANCE FOR EXTRACTION
# The platform's RC script, which every stage sources, sets the vias at a tenth of the kit's
# technology LEF (2 ohms a cut on Via1 to Via4 against 20), and extraction takes them from the
# database. With those, the extracted nets had a sixth of sign-off's resistance, and the top's
# slow corner read up to 0.3 ns better than sign-off's. The LEF's values are set again before
# each extraction.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
