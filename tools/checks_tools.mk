# four-state simulation for the reset checks: a hook that takes a file list, a top and plusargs
FOUR_STATE_SIM = tools/four_state_sim.sh

# static timing and power for the own checks: the layout tool's timer, one corner and mode a session
CHECK_TIMER ?= $(LAYOUT_TOOL) -no_init -no_splash -exit -threads 3
