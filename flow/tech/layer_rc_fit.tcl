# ============================================================================
# layer_rc_fit.tcl
# Layer RC fitted to OpenRCX extraction by scripts/layer_rc.py
# ============================================================================
# Fitted on the routed block of commit b9db2fb (12_route.odb), 45116 nets; kohm/um and fF/um.

set_layer_rc -layer M2 -resistance 2.97222E-02 -capacitance 1.60628E-01
set_layer_rc -layer M3 -resistance 3.12875E-02 -capacitance 1.66209E-01
set_layer_rc -layer M4 -resistance 1.80296E-02 -capacitance 1.87982E-01
set_layer_rc -layer M5 -resistance 1.90009E-02 -capacitance 1.86269E-01
set_layer_rc -layer M6 -resistance 1.18856E-02 -capacitance 1.60214E-01
set_layer_rc -layer M7 -resistance 1.25212E-02 -capacitance 2.00733E-01

# Signal wires by the fitted run's length on each layer
set_wire_rc -signal -resistance 2.32247E-02 -capacitance 1.75170E-01
