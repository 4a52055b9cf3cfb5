# Register cone preparation

# Read the cell models that compare_cones.sh lists
script cells.ys

# Read both netlists as modules gold and gate
read_verilog old.v
rename adour_pcx gold
read_verilog new.v
rename adour_pcx gate
setattr -mod -unset top gold gate
hierarchy -check

# Inline the combinational cells
flatten -noscopeinfo gold gate

# Keep every remaining cell instance, including flops whose output is unused
setattr -set keep 1 gold/t:* gold/t:$* %d gate/t:* gate/t:$* %d
opt_clean gold gate

# Cut flops, clock gates and macros into ports named after cell and pin
expose -evert gold/t:* gold/t:$* %d
expose -evert gate/t:* gate/t:$* %d

# Hide every other name so that only ports are matched
rename -hide gold gate
delete gold gate %u %n

# Write the ports and the prepared modules
tee -q -o ports.txt dump gold/i:* gold/o:* gate/i:* gate/o:*
write_rtlil prepared.il
