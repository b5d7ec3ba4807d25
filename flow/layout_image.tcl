set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS)/*.lef] { read_lef $lef }
read_def $::env(DEF_IN)
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
