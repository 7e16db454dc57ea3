read_db $::env(DATABASE)

# every cell and macro placed legally
check_run -last placement

# the core supplies in one piece; the pad ring nets run through the abutted pads, which this check does not follow
check_power_grid -net VDD
check_power_grid -net VSS
