# four-state simulation for the reset checks: a hook that takes a file list, a top and plusargs
FOUR_STATE_SIM = tools/four_state_sim.sh
