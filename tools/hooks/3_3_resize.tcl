# laypnr: close every end that can meet, not only the worst, while the worst is out of reach
set_opt_config -close_reachable 1
