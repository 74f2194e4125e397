# Simulator command of the project's own checks in scripts/checks.mk:
# file list, top, seed, then plusargs and include folders
CHECK_SIM_THREADS := 4
CHECK_SIM = poppy sim --threads $(CHECK_SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)
CHECK_SIM_VERSION = poppy --version
