# Simulator commands of the project's own checks

CHECK_THREADS ?= 2

# Gate-level runs with specify paths and timing checks off, followed by the top module,
# the sources and the plusargs: in four states from all X, or from a random start state
# of every flop and a zero start of every variable, as silicon starts
CHECK_SIM = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --seed $(SEED) --top
CHECK_SIM_RANDOM_START = $(SIM) sim -nospecify -initreg random:$(SEED) --x-initial 0 --threads $(CHECK_THREADS) \
  --seed $(SEED) --top
