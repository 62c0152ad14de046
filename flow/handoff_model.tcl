# ============================================================================
# handoff_model.tcl    Liberty timing view of sts_top, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

set handoff_dir [file join $layout_dir handoff]
set mode        [setting_from_env LAYOUT_MODE func]
set corner      [setting_from_env HANDOFF_CORNER slow]
set grade       [lindex [string map {: " "} [setting_from_env HANDOFF_GRADES "160:6.25 140:7.142"]] 0]
set_thread_count [setting_from_env HANDOFF_THREADS 2]

# Each view is written in a session of its own, on that corner's scaled
# parasitics. With both corners loaded, the fast view would take the slow
# clock-to-output delays. The views come from the constraints of the grade
# that the layout is built for, since a model's arcs do not depend on the
# period.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]
read_sdc [file join $handoff_dir sdc $grade ${mode}_view.sdc]
read_spef [file join $handoff_dir ${design}_$corner.spef]

write_timing_model -library_name ${design}_${mode}_$corner [file join $handoff_dir ${design}_${mode}_$corner.lib]
