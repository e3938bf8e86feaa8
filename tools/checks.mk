# Simulator and timer commands of the project's own checks
#
# Poppy simulates in four states and runs the kit's cell models with their
# specify blocks off. laypnr times the flat hierarchy with OpenSTA's commands.
# {files}, {top} and {script} are filled in by the scripts under scripts/.

CHECK_THREADS ?= 2

CHECK_SIMULATOR = poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -f {files} --top {top}

CHECK_TIMER = laypnr -no_splash -no_init -threads $(CHECK_THREADS) -exit {script}
