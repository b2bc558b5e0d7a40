source $::env(FLOW_SCRIPTS)/views_load.tcl

set corner $::env(VIEWS_CORNERS)
if { [llength $corner] != 1 } {
  error "a timing view is written with one corner loaded, not $corner"
}
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_SCRIPTS)/shift_view_case.tcl

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$::env(VIEWS_MODE)_$corner \
  -cell_name $::env(DESIGN_NAME) $::env(VIEWS_OUTPUT)
