# htf_tile edits ahead of the fifth timing repair round: useful skew
#
# After four rounds the tile's last setup misses lie on two stages of one
# pipeline (run R14, read on its final database with the slow corner's
# extracted parasitics):
#   token       -> cluster column_result   -0.31 ns, 34 endpoints
#   column_result -> select place, taken   -0.18 ns, 31 endpoints
# The logic between them is the cluster rule's column search, whose
# gates come in one size only, and the repair's buffering had nothing left
# to take. Both stages have room at their other ends:
#   - the ten token flops have 5.19 ns of setup to spare on their inputs,
#     and 0.48 ns of hold on their outputs, token to token, which moves
#     with them; to any other register 0.63 ns;
#   - the column_result flops are launched 0.2 ns after the select flops
#     that capture them, from the three batch clock gates.
# So the token flops take their clock from higher up the tree, by
# SKEW_TOKEN ns, and the three batch gates by SKEW_BATCH ns. The first stage
# gains SKEW_TOKEN less SKEW_BATCH, the second SKEW_BATCH. The round's
# hold repair then mends any hold path that the shift takes below its
# margin.
#
# Each moved pin is walked up its clock tree, through buffers only, while
# the arrival at the next buffer's input, plus that of the buffer that the
# pin then hangs on, is still no earlier than the pin's arrival less the
# shift. Pins that meet on one net share a new sg13g2_buf_8 beside them,
# eight at most, so that no upper net of the tree takes their load. With
# the shifts below, the token flops came 0.44 ns earlier and the batch
# gates 0.22 ns, and the round read -0.120 ns. A walk to the nearest net
# instead took the token flops 0.51 ns earlier; the hold repair then
# delayed their paths into the cluster's west1 registers, which came to
# miss setup, and the round read -0.152 ns (both run R15).

set skew_token [expr {[env_var_exists_and_non_empty SKEW_TOKEN] ? $::env(SKEW_TOKEN) : 0.55}]
set skew_batch [expr {[env_var_exists_and_non_empty SKEW_BATCH] ? $::env(SKEW_BATCH) : 0.20}]
source $::env(FLOW_DIR)/common/eco/clock_move.tcl

set token_pins [get_pins -of_objects [get_cells -filter "ref_name=~sg13g2_sdf*" token*] -filter "name==CLK"]
set batch_pins [get_pins u_cluster/g_batch*.u_gate/u_cell/CLK]
if {[llength $token_pins] != 10 || [llength $batch_pins] != 3} {
  error "useful_skew: expected 10 token flops and 3 batch gates, found [llength $token_pins] and [llength $batch_pins]"
}
skew_group token $token_pins $skew_token
skew_group batch $batch_pins $skew_batch
