set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
