# SHIFT MODE
# The flow constraints cut the chains' hops, so shift mode is timed beside them as a mode of its own, with
# scenes at both corners, and repairs see its hold too.
set_mode shift
read_sdc $::env(PROJECT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_propagated_clock [all_clocks]
set_mode flow
