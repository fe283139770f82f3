# Synthesis of the metal revision wrapper with gatesyn, apart from the block

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 1

# Read the slow corner's RVT cells: the tie cells and the gates that mapping asks for
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $library_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

# Build the wrapper alone, keeping both tie cells of every bit
read_rtl -top ren_revision [lsearch -inline -glob $::env(RTL_FILES) *ren_revision.sv]
synthesize
report_cell_usage
write_netlist $::env(REVISION_NETLIST)
