# ============================================================================
# write_sdf.tcl    Slow-corner SDF of a routed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file  $::env(SDF_DEF)
set spef_file $::env(SDF_SPEF)
set sdf_file  $::env(SDF_OUT)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
# The simulator takes hierarchical names with a dot, as the netlist writes
# them, so the divider is set to match.

file mkdir [file dirname $sdf_file]
write_sdf -divider . $sdf_file
puts "wrote $sdf_file from $def_file and $spef_file"
