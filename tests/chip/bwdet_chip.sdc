# ======================================================================
# bwdet_chip.sdc
# Clocks of the chip wrapper
# ======================================================================

set_units -time ps -capacitance fF

create_clock -name clk_root -period 941 [get_ports clk_root]
create_generated_clock -name chip_qtr -source [get_ports clk_root] -divide_by 4 \
    [get_pins u_chip_qtr_driver/Y]
set_propagated_clock [all_clocks]

# Instance that the block's clock context is placed under
set ::bwdet_instance u_bwdet
