# ============================================================================
# layer_rc_fit.tcl
# Layer RC fitted to OpenRCX extraction by scripts/layer_rc.py
# ============================================================================
# Fitted on build/own/block/11_route.odb, 45403 nets; kohm/um and fF/um.

set_layer_rc -layer M2 -resistance 2.97153E-02 -capacitance 1.44132E-01
set_layer_rc -layer M3 -resistance 3.12736E-02 -capacitance 1.63420E-01
set_layer_rc -layer M4 -resistance 1.80148E-02 -capacitance 1.81554E-01
set_layer_rc -layer M5 -resistance 1.89835E-02 -capacitance 1.74067E-01
set_layer_rc -layer M6 -resistance 1.18663E-02 -capacitance 1.62126E-01
set_layer_rc -layer M7 -resistance 1.24985E-02 -capacitance 1.85863E-01

# Signal wires by the fitted run's length on each layer
set_wire_rc -signal -resistance 2.21377E-02 -capacitance 1.68458E-01
