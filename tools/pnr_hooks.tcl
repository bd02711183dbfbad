# REPAIR
# Setup repair stops where a step costs more area than its gain in period is
# worth at the default price (RSZ-9933), with room left in the core. The core
# keeps over 13,000 um2 free through routing, so period is priced higher, and
# on the routed database the repair runs its longer schedule.
proc hook_repair {} {
  set_opt_config -area_per_period 20
}

proc hook_eco_repair {} {
  set_opt_config -area_per_period 20 -effort high
}

# ECO 2 keeps the logic: no pin swaps or rebuilt cones, and no copied
# registers, only sizes and buffers.
proc hook_eco_timing_repair {} {
  set_opt_config -area_per_period 20 -effort high -keep_logic 1 -copy_registers off
}
