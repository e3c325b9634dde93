# Core outline, rows and tracks
source flow/common.tcl
load_stage 1_synth.odb

# Buffers from ABC go before the core is sized
remove_buffers

initialize_floorplan -utilization $::env(CORE_UTILIZATION) -aspect_ratio $::env(CORE_ASPECT_RATIO) \
  -core_space $::env(CORE_MARGIN) -site CoreSite

# Tracks on the cell grid, 0.48 across and 0.42 up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

report_design_area
write_db $build/2_1_outline.odb
