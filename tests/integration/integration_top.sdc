# CLOCKS
create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name fe_clk -period 32.552 [get_ports fe_clk]
create_clock -name hclk -period 20.000 [get_ports hclk]
set_propagated_clock [all_clocks]
# The three clocks are asynchronous to each other, and the block bounds its own crossings.
set_clock_groups -asynchronous -group core_clk -group fe_clk -group hclk

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {pilot_ready bist_dout[*]}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# PILOT STREAM
set pilot_inputs [get_ports {pilot_valid pilot_data[*] pilot_first pilot_frame[*] pilot_slot[*] pilot_symbol[*]}]
set_input_delay -clock fe_clk -max 14.6 $pilot_inputs
set_input_delay -clock fe_clk -min 0.0 $pilot_inputs
set_output_delay -clock fe_clk -max 14.6 [get_ports pilot_ready]
set_output_delay -clock fe_clk -min 0.0 [get_ports pilot_ready]

# AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay -clock hclk -max 10.0 $ahb_inputs
set_input_delay -clock hclk -min 0.0 $ahb_inputs
set_output_delay -clock hclk -max 10.0 $ahb_outputs
set_output_delay -clock hclk -min 0.0 $ahb_outputs

# MEMORY TEST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_men bist_wen bist_ren bist_din[*] bist_bm[*]}]
set_input_delay -clock core_clk -max 4.3 $bist_inputs
set_input_delay -clock core_clk -min 0.0 $bist_inputs
set_output_delay -clock core_clk -max 4.3 [get_ports {bist_dout[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {bist_dout[*]}]
