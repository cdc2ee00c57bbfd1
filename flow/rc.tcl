source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# M8 and M9 carry no resistance in the platform, which stops power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
