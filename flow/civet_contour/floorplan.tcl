# civet_contour macro placement: each image's row-major and column-major
# stores face each other across one shared strip
source $::env(CIVET_LIB)/civet.tcl

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]
set store_master [[lindex [civet_instances fakeram_256x64] 0] getMaster]
set store_width [expr {[$store_master getWidth] / double($micron)}]
set store_height [expr {[$store_master getHeight] / double($micron)}]

# Row-major stores on the west edge turned to face east, column-major
# stores on the east edge facing west
set east_store [expr {$core_east - $store_width}]
set north [expr {$core_north - $store_height}]

# Reference pair at the north end
civet_place_macro [civet_instance fakeram_256x64 *u_ref_rows*] $core_west $north MY
civet_place_macro [civet_instance fakeram_256x64 *u_ref_columns*] $east_store $north R0

# Captured pair at the south end
civet_place_macro [civet_instance fakeram_256x64 *u_cap_rows*] $core_west $core_south MY
civet_place_macro [civet_instance fakeram_256x64 *u_cap_columns*] $east_store $core_south R0
