# A stock clock tree on a copy of the placed database, so that the clock
# check has propagated clocks to judge. It is no substitute for the flow's
# tree, which has its own settings.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {256x16 256x48 64x64 256x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(TRIAL_DB_IN)
read_sdc constraints/porthole_rx_func.sdc
source $platform/setRC.tcl

# The kit's fanout limit of 8 binds the leaves.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
detailed_placement
write_db $::env(TRIAL_DB_OUT)
exit
