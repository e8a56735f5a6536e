# four-state simulation for the reset checks: a hook that takes a file list, a top and plusargs
FOUR_STATE_SIM = tools/four_state_sim.sh

# two-state build of a testbench into one binary, as sign-off builds it: a hook that takes a build
# folder, the testbench's top and the sources
BENCH_BUILD = tools/bench_build.sh

# static timing and power for the own checks: the layout tool's timer, one corner and mode a session
CHECK_TIMER ?= $(LAYOUT_TOOL) -no_init -no_splash -exit -threads 3
