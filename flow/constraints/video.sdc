# Video input and detail output

set video_inputs [get_ports {vin_valid vin_sof vin_eol vin_luma[*]}]
set detail_outputs [get_ports {dout_valid dout_sof dout_eol dout_detail[*]}]
set core_arrival [at_mean_arrival clk]

# Front-end scaler
set_input_delay {*}$core_arrival -max 425 $video_inputs
set_input_delay {*}$core_arrival -min 0 $video_inputs

# Blender
set_output_delay {*}$core_arrival -max 375 $detail_outputs
set_output_delay {*}$core_arrival -min 0 $detail_outputs
