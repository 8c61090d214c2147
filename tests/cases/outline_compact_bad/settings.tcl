# Layout settings with the compact outline

set target_utilization 0.54
set aspect_ratio 1.6
set frozen_die {212.112 132.57}
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_chains_core 7
set scan_chains_fabric 1
