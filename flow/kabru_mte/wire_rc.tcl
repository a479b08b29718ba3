# WIRE PARASITICS OF THE ESTIMATES
# The kit's per-layer values come from other designs. On the routed top of top-route-10, the
# extracted capacitance of each layer, ground and coupling together, was above them on every layer
# that carries signals, most on M6 and M7, where the long nets go (fit by 'make wire-rc-fit-top'
# over the 13,219 nets longer than 20 um). With the kit's values, global route's estimate of that
# database read -0.5 ps setup and -0.6 ps TNS at SS, where its extracted wires read -136.5 ps and
# -10,398 ps; with these capacitances the same estimate reads -70.6 ps and -7,328 ps. The rest of
# the worst slack lies in the routes' detours to far loads, which no per-layer value holds.
# The resistances stay the kit's, which the fit does not exceed. Placement's estimate, which
# knows no layer, takes the capacitance per micron of the nets longer than 50 um.
source $::env(PLATFORM_DIR)/setRC.tcl

# set_layer_rc sets a value that it is not given to zero, so each line gives both.
#                         kit's resistance         fit       kit's capacitance
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.200 ;# 0.185
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.166 ;# 0.154
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.220 ;# 0.189
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.186 ;# 0.172
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.219 ;# 0.176
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.202 ;# 0.147
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.201   ;# 0.173
