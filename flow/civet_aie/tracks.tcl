# M4 tracks moved up by 12 nm. The partitions stand 12 nm off the
# platform's M4 grid, because the full-height contour partition fixes their
# rows, so their M4 pins would lie between the top's tracks, and the router
# found no access to some of them (DRT-0073). On this grid every partition
# pin is on a track in all four orientations. The platform's settings
# replace MAKE_TRACKS, so the grid is changed here, after the floorplan.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
