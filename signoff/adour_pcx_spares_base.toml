# Spares of the base outline: 40 modules of 19 cells, 8 x 5 tiles
# The spare-list check holds the added cells to the list exactly.
[[goal]]
figure = "cells_added"
max = 760
