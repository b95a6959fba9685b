set scan_enable_free 1
source $::env(FLOW_DIR)/constraints/baitfish_rx_func.sdc

# scan_en is left free, so that placement buffers its wide fan-out. The tester
# moves it at the pace of the 40 ns shift clock, within 40% of its period.
set_max_delay 24.0 -from [get_ports scan_en]

# Scan links get their hold repair in the shift mode's own session after the
# tree, where every register runs on clk_core.
set_false_path -hold -to [get_pins */SCD]
