# Layout settings of a compact layout, read after flow/settings.tcl

set frozen_die {212.112 132.57}
