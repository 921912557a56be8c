# Wire parasitics per layer

# Take the kit values for M1, the vias and the layers above M7
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Layers fitted to extraction
# Written by scripts/fit_rc.py from the partition routed at commit 9a2665c on a first global-route fit.
# Each net's extracted total resistance and capacitance is fitted by least squares to its global-route
# length on each layer and its vias on each cut layer, as the routed estimate prices them. The estimate
# carries no via capacitance, so each cut's share is spread over the two layers that it joins. The via
# resistances keep the kit values.
# M7 fitted the same way to the top routed in run p23 on the partition's table, with the other layers' lines kept.
# Units are kohm and fF per um.
set_layer_rc -layer M2 -resistance 3.56477E-02 -capacitance 2.03534E-01
set_layer_rc -layer M3 -resistance 2.89580E-02 -capacitance 1.55561E-01
set_layer_rc -layer M4 -resistance 2.26375E-02 -capacitance 1.81180E-01
set_layer_rc -layer M5 -resistance 2.03868E-02 -capacitance 1.54034E-01
set_layer_rc -layer M6 -resistance 1.26824E-02 -capacitance 1.47362E-01
set_layer_rc -layer M7 -resistance 1.30031E-02 -capacitance 1.32518E-01

# Placement estimates
# Signal and clock wires take the detailed-route fit of layers and vias, per um of each kind's
# routed length.
set_wire_rc -signal -resistance 4.43643E-02 -capacitance 1.77850E-01
set_wire_rc -clock -resistance 3.72954E-02 -capacitance 1.76143E-01
