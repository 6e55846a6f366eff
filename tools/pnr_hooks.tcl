# The router's hold repair also pads endpoints that already meet the hold margin, for coupling and
# variation that sign-off does not judge (RSZ-9495); about 2,300 buffers a stage went there. The flow's
# margin stays as set, and only ends that miss it are repaired.
set hold_repair_options {-hold_missed_only}
