# Flow settings that break the layer targets

set signal_layers M2-M9
set clock_layers M4-M8
