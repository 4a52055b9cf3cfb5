# Spares of the compact outline: 35 modules of 19 cells, 7 x 5 tiles
# The spare-list check holds the added cells to the list exactly.
[[goal]]
figure = "cells_added"
max = 665
