# Adour-PCX flow settings, compact outline

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The same netlist in a smaller outline: scripts/outline.tcl at 65% starting
# utilization with the hold buffers, 1.6:1, and the same 2.16 um core margin.
export DIE_AREA   = 0 0 188.190 119.340
export CORE_AREA  = 2.160 2.160 186.030 117.180
