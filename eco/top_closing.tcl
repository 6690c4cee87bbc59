# civet_aie closing stage: the routed top's last violations mended on its
# database to the base revision's limits (140 ps data, 70 ps clock, hold
# with the base's own uncertainty), with the partitions' rounds' procedures.
# Its result is the base revision of the top that sign-off judges.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lib.tcl]
set data_limit 140
set clock_limit 70

# Libraries, the routed database and the flow's extraction of it, which
# serves both corners as sign-off's one set of RC rules does
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(ECO_OUT).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair with no margins, and routing of the touched nets
remove_fillers
if {[eco_report start $data_limit $clock_limit] > 0} {
  eco_round $data_limit $clock_limit 0 0
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Results, as the flow's finish writes them
write_db $::env(ECO_OUT).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT).spef
read_spef -corner slow $::env(ECO_OUT).spef
read_spef -corner fast $::env(ECO_OUT).spef
eco_report end $data_limit $clock_limit
