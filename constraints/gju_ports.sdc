# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# PROBE STREAM
set probe_inputs [get_ports {probe_data[*] probe_valid probe_last}]
set_input_delay {*}$outside -max 450 $probe_inputs
set_input_delay {*}$outside -min 0 $probe_inputs
set_output_delay {*}$outside -max 400 [get_ports probe_ready]
set_output_delay {*}$outside -min 0 [get_ports probe_ready]

# DIMENSION STREAM
set dim_inputs [get_ports {dim_data[*] dim_valid dim_last}]
set_input_delay {*}$outside -max 500 $dim_inputs
set_input_delay {*}$outside -min 0 $dim_inputs
set_output_delay {*}$outside -max 400 [get_ports dim_ready]
set_output_delay {*}$outside -min 0 [get_ports dim_ready]

# RESULT STREAM
set res_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$outside -max 400 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 450 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
