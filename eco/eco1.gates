# ECO 1's gates: busy times below four act as four
#
# The one description of the patch's gates. The layout patch (flow/eco1.tcl)
# applies it to the released final database and the ECO netlist's script
# (flow/eco1_netlist.tcl) to release 1.0's synthesized netlist, both through
# flow/eco1_gates.tcl, so the netlist and the layout cannot carry different
# patches.
#
# Each flop is QN-only, so ring[N] names the QN net of the configuration
# ring's flop u_config.ring[N], the inverse of ring bit N. With y those QN
# values for one busy time (bits 7 to 0), the clamped bits are, inverted:
#   bit 2: y2 and not all of y7..y3
#   bit 1: y1 or all of y7..y2
#   bit 0: y0 or all of y7..y2
# and bits 7 to 3 are unchanged, since max(x, 4) keeps them.
#
# Lines, applied in this order:
#   cell NAME MASTER PIN=NET ...
#       A new cell. NET is ring[N] or a net of the patch, which is made at
#       its first mention. Pins connect in the order given.
#   insert REGISTER ring[N] POLARITY NET
#       NET takes ring bit N's place at the one input pin of REGISTER's own
#       fan-in cone (cells whose every load lies in the cone) where the bit
#       enters. POLARITY says what that pin sees: "true", the bit through an
#       odd number of inverters from the QN net, takes the true clamped bit
#       (NAND2, AOI21); "inverted", an even number, takes it inverted (AND2,
#       AO21). Every pin is found, and its polarity checked, before the first
#       cell is made.
#   place NAME
#       The layout patch places the new cells in fill next to their loads in
#       the order of these lines, each cell after the cells that it drives.
#       The netlist has no placement and reads them only to check them.

# read_busy: ring bits 272 to 279
cell eco1_read_busy_upper AND5x1_ASAP7_75t_R A=ring[275] B=ring[276] C=ring[277] D=ring[278] E=ring[279] Y=eco1_read_busy_upper_out
cell eco1_read_busy_not_upper INVx1_ASAP7_75t_R A=eco1_read_busy_upper_out Y=eco1_read_busy_not_upper_out
cell eco1_read_busy_0 AOI21x1_ASAP7_75t_R A1=eco1_read_busy_upper_out A2=ring[274] B=ring[272] Y=eco1_read_busy_0_out
insert u_config.read_busy[0] ring[272] true eco1_read_busy_0_out
cell eco1_read_busy_1 AOI21x1_ASAP7_75t_R A1=eco1_read_busy_upper_out A2=ring[274] B=ring[273] Y=eco1_read_busy_1_out
insert u_config.read_busy[1] ring[273] true eco1_read_busy_1_out
cell eco1_read_busy_2 NAND2x1_ASAP7_75t_R A=ring[274] B=eco1_read_busy_not_upper_out Y=eco1_read_busy_2_out
insert u_config.read_busy[2] ring[274] true eco1_read_busy_2_out

# write_busy: ring bits 280 to 287
cell eco1_write_busy_upper AND5x1_ASAP7_75t_R A=ring[283] B=ring[284] C=ring[285] D=ring[286] E=ring[287] Y=eco1_write_busy_upper_out
cell eco1_write_busy_not_upper INVx1_ASAP7_75t_R A=eco1_write_busy_upper_out Y=eco1_write_busy_not_upper_out
cell eco1_write_busy_0 AOI21x1_ASAP7_75t_R A1=eco1_write_busy_upper_out A2=ring[282] B=ring[280] Y=eco1_write_busy_0_out
insert u_config.write_busy[0] ring[280] true eco1_write_busy_0_out
cell eco1_write_busy_1 AOI21x1_ASAP7_75t_R A1=eco1_write_busy_upper_out A2=ring[282] B=ring[281] Y=eco1_write_busy_1_out
insert u_config.write_busy[1] ring[281] true eco1_write_busy_1_out
cell eco1_write_busy_2 AND2x2_ASAP7_75t_R A=ring[282] B=eco1_write_busy_not_upper_out Y=eco1_write_busy_2_out
insert u_config.write_busy[2] ring[282] inverted eco1_write_busy_2_out

# refresh_busy: ring bits 288 to 295
cell eco1_refresh_busy_upper AND5x1_ASAP7_75t_R A=ring[291] B=ring[292] C=ring[293] D=ring[294] E=ring[295] Y=eco1_refresh_busy_upper_out
cell eco1_refresh_busy_not_upper INVx1_ASAP7_75t_R A=eco1_refresh_busy_upper_out Y=eco1_refresh_busy_not_upper_out
cell eco1_refresh_busy_0 AOI21x1_ASAP7_75t_R A1=eco1_refresh_busy_upper_out A2=ring[290] B=ring[288] Y=eco1_refresh_busy_0_out
insert u_config.refresh_busy[0] ring[288] true eco1_refresh_busy_0_out
cell eco1_refresh_busy_1 AOI21x1_ASAP7_75t_R A1=eco1_refresh_busy_upper_out A2=ring[290] B=ring[289] Y=eco1_refresh_busy_1_out
insert u_config.refresh_busy[1] ring[289] true eco1_refresh_busy_1_out
cell eco1_refresh_busy_2 NAND2x1_ASAP7_75t_R A=ring[290] B=eco1_refresh_busy_not_upper_out Y=eco1_refresh_busy_2_out
insert u_config.refresh_busy[2] ring[290] true eco1_refresh_busy_2_out

# Placement order, from the loads back
place eco1_read_busy_0
place eco1_read_busy_1
place eco1_read_busy_2
place eco1_read_busy_not_upper
place eco1_read_busy_upper
place eco1_write_busy_0
place eco1_write_busy_1
place eco1_write_busy_2
place eco1_write_busy_not_upper
place eco1_write_busy_upper
place eco1_refresh_busy_0
place eco1_refresh_busy_1
place eco1_refresh_busy_2
place eco1_refresh_busy_not_upper
place eco1_refresh_busy_upper
