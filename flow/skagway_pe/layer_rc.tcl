# Top wire parasitics for the estimates

# Routing layers, in kohm/um and fF/um
# Fitted to the OpenRCX extraction of the routed top (runs/rc-fit.rst). Resistance stands 1.25 to 1.6 times
# above the extracted wire's, because OpenRCX hangs each segment's coupling capacitance on its far node and the
# estimate spreads it evenly, so the values match the extraction's Elmore delays on near-critical nets instead.
# M1 carries only pin access and keeps the platform's values. M7 carries too little wire to fit, so its
# capacitance starts from the platform's.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.631E-02 -capacitance 0.1835
set_layer_rc -layer M3 -resistance 4.983E-02 -capacitance 0.1722
set_layer_rc -layer M4 -resistance 2.393E-02 -capacitance 0.2190
set_layer_rc -layer M5 -resistance 2.380E-02 -capacitance 0.1673
set_layer_rc -layer M6 -resistance 1.628E-02 -capacitance 0.2142
set_layer_rc -layer M7 -resistance 1.839E-02 -capacitance 0.1494

# Supply layers
# The platform leaves M8 and M9 without resistance, which stops power-grid analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# Vias
set_layer_rc -via V1 -resistance 1.742E-02
set_layer_rc -via V2 -resistance 1.768E-02
set_layer_rc -via V3 -resistance 1.780E-02
set_layer_rc -via V4 -resistance 1.225E-02
set_layer_rc -via V5 -resistance 1.222E-02
set_layer_rc -via V6 -resistance 8.57E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimate
# Each is weighted by the routed length share of signal or clock nets on M2 to M7. The clock's own value comes
# from the tree's extracted wire without the resistance factor, since its trunk nets are spaced wide and carry
# little coupling.
set_wire_rc -signal -resistance 3.579E-02 -capacitance 0.1930
set_wire_rc -clock -resistance 2.508E-02 -capacitance 0.1713
