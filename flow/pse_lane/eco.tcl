# SETUP REPAIR
repair_timing -setup -setup_margin $flow(setup_margin)
