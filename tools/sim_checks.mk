# ============================================================================
# sim_checks.mk  Simulator commands of the project's own checks
# ============================================================================

ifndef SIM_CHECKS_MK
SIM_CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

SIM_THREADS ?= 4

# $(call sim_run,TOP,SOURCES AND PLUSARGS,LOG)
# Four states from X with the cells' timing blocks off. The exit status is
# the run's, so a failed assertion or $error fails the recipe.
sim_run = poppy sim --top $(1) -nospecify --seed 1 --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(2) > $(3) 2>&1

# $(call sim_activity,SAIF,SCOPE,FROM_PS)
# Toggles of every net under SCOPE from a time in ps to the end of the run.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

endif
