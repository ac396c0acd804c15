# Place-and-route command line for the layout flow, included from flow/flow.mk

LAYPNR ?= laypnr
LAYOUT_THREADS ?= 6

# Runs one stage script of flow/ in batch and exits with its status.
PNR_SCRIPT = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

# Hooks that the layout stages source after their own procedures
LAYOUT_HOOKS = tools/layout_hooks.tcl
