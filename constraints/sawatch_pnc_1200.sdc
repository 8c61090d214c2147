# Sawatch-PNC 1.2 GHz grade, the flow's constraints
# The released constraints with the core clock at 833 ps. Port and reset budgets stay in picoseconds, and the
# crossings and reset synchronizers are bounded by the one core period of 833 ps.

set core_period 833
source [file join [file dirname [info script]] sawatch_pnc.sdc]
