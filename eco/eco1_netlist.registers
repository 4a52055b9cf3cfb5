# Registers whose fan-in cone may differ between ECO 1's netlist (release
# 1.0's synthesized netlist with the patch's gates) and the full synthesis of
# the patched copy: none, since both implement the patched RTL.
