# Supply connections

# Connect the supply pins of cells added since the power grid
# The flow connects them only at its final report.
global_connect
