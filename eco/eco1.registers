# Registers whose next-state function ECO 1 changes: bits 2 to 0 of each
# applied busy time, since max(x, 4) keeps bits 7 to 3
u_config.read_busy[0]$_SDFF_PP0_
u_config.read_busy[1]$_SDFF_PP0_
u_config.read_busy[2]$_SDFF_PP0_
u_config.write_busy[0]$_SDFF_PP0_
u_config.write_busy[1]$_SDFF_PP0_
u_config.write_busy[2]$_SDFF_PP1_
u_config.refresh_busy[0]$_SDFF_PP0_
u_config.refresh_busy[1]$_SDFF_PP0_
u_config.refresh_busy[2]$_SDFF_PP0_
