# clock wires are estimated on M5, where the tree is routed, not by the kit's mean
set_wire_rc -clock -layer M5

# The tree is built from the strongest SLVT buffers alone, with a slew aim of 50 ps at
# SS, looser than the one the libraries suggest. That gives fewer levels and a shorter
# latency, and with it less of the hold padding that 5% derates on a long tree ask for.
set clock_name clk
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 20
set clock_max_slew 50

# Every macro input needs 50 ps of hold at every corner. The macro clock pins therefore
# lead the registers' mean arrival by 60 ps at FF (about 100 ps at SS), which meets that
# hold without buffers and costs the read and write paths nothing they cannot spare.
set macro_clock_pins {rclk wclk}
set macro_clock_lead 60
set macro_clock_corner FF
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_reach 16
