source $::env(PROJECT_ROOT)/constraints/channel/func.sdc

# scan_en and test_mode are left free in the flow, so that repair buffers their nets and sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
