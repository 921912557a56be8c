# Wire parasitics per layer

# Take the kit's per-layer values, which were correlated on other designs. A table fitted to this
# block's extraction for M2 to M7 replaces this file.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
