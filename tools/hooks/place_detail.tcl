# Placer settings for repair at placement

# Keep the gates between reset ports and registers, and rebuild cones only from their own
# leaves, so that the equivalence check can follow every repair.
set_opt_config -keep_reset_gates 1 -keep_cones 1
