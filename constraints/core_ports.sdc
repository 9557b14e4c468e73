# PIXEL PORT, WEST
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}$core_reference -max 2.9 $pixel_inputs
set_input_delay {*}$core_reference -min 0.0 $pixel_inputs
set_output_delay {*}$core_reference -max 2.9 [get_ports pix_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports pix_ready]

# CODE PORT, EAST
set code_outputs [get_ports {code_valid code_data[*] code_sof code_eol}]
set_output_delay {*}$core_reference -max 3.3 $code_outputs
set_output_delay {*}$core_reference -min 0.0 $code_outputs

# SENSE PORT, NORTH
set sense_inputs [get_ports {sns_valid sns_data[*] sns_first sns_skip sns_line[*] sns_color[*]}]
set_input_delay {*}$core_reference -max 2.9 $sense_inputs
set_input_delay {*}$core_reference -min 0.0 $sense_inputs
set_output_delay {*}$core_reference -max 2.9 [get_ports sns_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports sns_ready]

# AXI MANAGER, SOUTH
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
                           axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
                            axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                            axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$core_reference -max 4.0 $axi_inputs
set_input_delay {*}$core_reference -min 0.0 $axi_inputs
set_output_delay {*}$core_reference -max 4.0 $axi_outputs
set_output_delay {*}$core_reference -min 0.0 $axi_outputs
