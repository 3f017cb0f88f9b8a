# ============================================================================
# layer_rc_off.tcl
# Test block's fitted layer RC with M4 capacitance 20% high
# ============================================================================
# Fitted by scripts/layer_rc.py on the vrf_crossbar test block; M4's
# capacitance 2.09669E-01 is raised to 2.51603E-01.

set_layer_rc -layer M2 -resistance 2.96891E-02 -capacitance 1.69307E-01
set_layer_rc -layer M3 -resistance 3.12620E-02 -capacitance 1.70208E-01
set_layer_rc -layer M4 -resistance 1.80123E-02 -capacitance 2.51603E-01
set_layer_rc -layer M5 -resistance 1.89842E-02 -capacitance 1.96433E-01
set_layer_rc -layer M6 -resistance 1.18626E-02 -capacitance 1.98679E-01
set_layer_rc -layer M7 -resistance 1.25000E-02 -capacitance 1.81145E-01
set_wire_rc -signal -resistance 2.19374E-02 -capacitance 1.89392E-01
