# Drivers, loads and budgets of the functional ports, the same in every mode

# Drivers and loads
set phy_inputs [get_ports {rx_*}]
set phy_outputs [get_ports {tx_*}]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
set apb_inputs [get_ports -filter "direction == input" {apb_*}]
set apb_outputs [get_ports -filter "direction == output" {apb_*}]
# The hand-off views leave input drivers to the top, because a timing model counts the
# driving cell into every arc from an input
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 $phy_outputs
set_load 8 [concat $axi_outputs $apb_outputs [get_ports {scan_out*}]]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival clk_link]
set fab_outside [at_mean_arrival clk_fab]
set apb_outside [at_mean_arrival pclk]

# PHY ports, abutted
set_input_delay {*}$link_outside -max 235 $phy_inputs
set_input_delay {*}$link_outside -min 0 $phy_inputs
set_output_delay {*}$link_outside -max 235 $phy_outputs
set_output_delay {*}$link_outside -min 0 $phy_outputs

# AXI ports, router one hop away
set_input_delay {*}$fab_outside -max 415 $axi_inputs
set_input_delay {*}$fab_outside -min 0 $axi_inputs
set_output_delay {*}$fab_outside -max 415 $axi_outputs
set_output_delay {*}$fab_outside -min 0 $axi_outputs

# APB
set_input_delay {*}$apb_outside -max 2250 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2250 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
