# APB4 slave

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_arrival [at_mean_arrival $apb_clock]

# Requester
set_input_delay {*}$apb_arrival -max 2500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs

# Completer
set_output_delay {*}$apb_arrival -max 2500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs
