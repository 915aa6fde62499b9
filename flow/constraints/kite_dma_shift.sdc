# ------------------------------------------------------------------------------
# kite_dma_shift.sdc  Kite-DMA scan shift mode constraints
# ------------------------------------------------------------------------------
# Times in ps, capacitances in fF.

set constraints_dir [expr {[info exists ::env(KITE_CONSTRAINTS)] ? $::env(KITE_CONSTRAINTS) : "flow/constraints"}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name dma_clk  -period 10000 [get_ports dma_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The reset inputs bypass the synchronizers, so the tester controls every
# synchronous reset.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_dir kite_dma_common.sdc]

# ------------------------------------------------------------------------------
# Data ports, 4 ns in and out on their own clock
# ------------------------------------------------------------------------------

set dma_inputs  [get_ports -filter "direction == input"  {axi_* tx_* rx_*}]
set dma_outputs [get_ports -filter "direction == output" {axi_* tx_* rx_*}]
set_input_delay  {*}[at_mean_arrival dma_clk] -max 4000 $dma_inputs
set_input_delay  {*}[at_mean_arrival dma_clk] -min 0    $dma_inputs
set_output_delay {*}[at_mean_arrival dma_clk] -max 4000 $dma_outputs
set_output_delay {*}[at_mean_arrival dma_clk] -min 0    $dma_outputs

set tunnel_inputs  [get_ports -filter "direction == input"  tun_*]
set tunnel_outputs [get_ports -filter "direction == output" tun_*]
set_input_delay  {*}[at_mean_arrival link_clk] -max 4000 $tunnel_inputs
set_input_delay  {*}[at_mean_arrival link_clk] -min 0    $tunnel_inputs
set_output_delay {*}[at_mean_arrival link_clk] -max 4000 $tunnel_outputs
set_output_delay {*}[at_mean_arrival link_clk] -min 0    $tunnel_outputs

set apb_inputs  [get_ports -filter "direction == input"  apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay  {*}[at_mean_arrival apb_clk] -max 4000 $apb_inputs
set_input_delay  {*}[at_mean_arrival apb_clk] -min 0    $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Every scan flop's SE pin is held at 1, so it takes SI, but scan_en itself
# is not. It also drives every clock gate's test enable, and OpenSTA passes
# no clock edge through a clock gate whose test enable is held at 1, which
# would leave every gated flop unclocked. scan_en keeps the 4 ns budget of
# the other shift-mode inputs for the clock gates.
set scan_selects {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
  lappend scan_selects "[get_full_name $flop]/SE"
}
set_case_analysis 1 [get_pins $scan_selects]

set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival dma_clk] -max 4000 $scan_enable
set_input_delay {*}[at_mean_arrival dma_clk] -min 0    $scan_enable
