source $::env(PROJECT_ROOT)/constraints/channel/func.sdc

# scan_en and test_mode are left free in the flow, so that repair buffers their nets and sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]

# scan ports keep their hold relation here, unlike in func, so that repair covers the shift paths that start and end at them
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
