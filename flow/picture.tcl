# Picture of a saved stage

source [file dirname [info script]]/setup.tcl
foreach file $lef_files { read_lef $file }
read_def $run_dir/$::env(STAGE).def

# Draw cells, macros and pins without the supply grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $run_dir/reports/$::env(STAGE).png
