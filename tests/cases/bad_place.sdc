source constraints/func.sdc

# Neither object exists
set_false_path -from [get_ports reg_strobe]
set_max_delay 2000 -to [get_cells {*u_reg_file*settle*}]
