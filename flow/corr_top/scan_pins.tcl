# Scan pins stay free in the flow, so that repair sees the shift paths. Every
# sign-off mode holds both pins constant, so paths that start at the pins
# themselves (into the reset bypass and the clock gates' SCE) are not timed
# against the functional clock.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Chain 9 runs through the hclk flops. The stages up to detailed routing
# leave its two pins untimed, since the shift clock of 40 ns leaves them ample
# room. The ECO stage and sign-off time them on hclk.
set_false_path -from [get_ports {scan_in[9]}] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_ports {scan_out[9]}]
