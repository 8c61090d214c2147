# Power pricing of placement and repair

# Have the steps that follow price the power of the workload, played from a value dump of its ports, at the
# given share of area for 1% of power
proc power_test {dump scope area_per_power} {
  set_power_test -input_vcd $dump -scope $scope
  set_opt_config -area_per_power $area_per_power
}
