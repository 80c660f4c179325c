# Sorter stages

# Stage instance, and where its region and clock tap go: at a tile's
# candidate pins, or midway between the stages that feed it.
# SORTER_STAGES replaces the list for a netlist with other names.
set ::sorter_stages {
  u_sorter/u_merge_01 u_tile1
  u_sorter/u_merge_23 u_tile2
  u_sorter/u_merge_final inputs
}
if {[info exists ::env(SORTER_STAGES)]} {
  set ::sorter_stages $::env(SORTER_STAGES)
}
