# Layout settings that break the targets

set target_utilization 0.70
set aspect_ratio 1.0
set signal_layers M2-M9
set pin_layer_horizontal M6
set pin_layer_vertical M5
set scan_chains_core 8
set scan_chains_fabric 0
