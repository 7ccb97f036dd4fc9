# Keep register replicas apart

# Convert processes here so that the replicas exist as flip-flops
procs

# Mark every flop of an adv replica or a local reset copy, which synthesis would otherwise merge into one
setattr -set keep 1 w:adv_* w:*_reset %u %ci1 {t:$dff t:$sdff t:$dffe t:$sdffe} %i
