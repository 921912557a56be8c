# Wire parasitics per layer

# Take the kit values for M1, the vias and the layers above M7
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Layers fitted to extraction
# Written by scripts/fit_rc.py from the partition routed at commit 3611299 on the kit values.
# Each net's extracted total resistance and capacitance is fitted by least squares to its routed
# length on each layer and its vias on each cut layer. The fitted via resistances agree with the
# kit values, which stay. The via capacitance is left out, because the estimates carry none.
# Units are kohm and fF per um.
# M7 had no wires in that run, so the kit values stay.
set_layer_rc -layer M2 -resistance 2.97082E-02 -capacitance 1.89639E-01
set_layer_rc -layer M3 -resistance 3.12806E-02 -capacitance 1.45904E-01
set_layer_rc -layer M4 -resistance 1.80331E-02 -capacitance 1.66705E-01
set_layer_rc -layer M5 -resistance 1.89883E-02 -capacitance 1.36127E-01
set_layer_rc -layer M6 -resistance 1.18769E-02 -capacitance 1.33212E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# Placement estimates
# Signal and clock wires take the fitted layers and vias of each kind, per um of its routed length.
set_wire_rc -signal -resistance 4.37769E-02 -capacitance 1.88328E-01
set_wire_rc -clock -resistance 3.65135E-02 -capacitance 1.77954E-01
