# Simulator and timer of the project's own checks

CHECK_THREADS ?= 2

# Poppy runs the kit's cell models with their specify blocks off. The
# scripts fill in {files} and {top}.
CHECK_SIMULATOR = poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -f {files} --top {top}

# laypnr times the flat hierarchy with OpenSTA's commands. The script fills
# in {script}.
CHECK_TIMER = laypnr -no_splash -no_init -threads $(CHECK_THREADS) -exit {script}
