# Scan enable in the layout flow

# The layout reads this after func.sdc and frees scan_en from its case analysis, so that
# repair sees the shift paths into SE and SI too. The tester settles scan_en long before a
# clock edge, so it arrives with the edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
