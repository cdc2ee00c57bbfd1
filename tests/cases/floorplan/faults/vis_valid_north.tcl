place_pin -pin_name vis_valid -layer M5 -location [list 30 [expr { double([[$block getDieArea] yMax]) / $dbu }]] \
  -pin_size {0.096 0.096} -force_to_die_boundary
