# clock wires are estimated on M5, where the tree is routed, not by the kit's mean
set_wire_rc -clock -layer M5

# The tree is built from the strongest SLVT buffers alone, with a slew aim of 50 ps at
# SS, looser than the one the libraries suggest. That gives fewer levels and a shorter
# latency, and with it less of the hold padding that 5% derates on a long tree ask for.
set clock_name clk
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 20
set clock_max_slew 50

# The partitions' clock pins are sinks whose own tree, from their timing views, the
# builder adds to the arrival at the pin, so partition and top registers are balanced.
set block_master vrf_part
set block_clock_pin clk

# The pair-buffer macros take their read address from the select in stage S, the deepest
# logic of the block, so their clock leads the registers by little and hold at their
# inputs is left to repair.
set macro_clock_pins {rclk wclk}
set macro_clock_lead 10
set macro_clock_corner FF
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_reach 16
