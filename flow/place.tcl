# ============================================================================
# place.tcl
# Placement repair at both corners and detailed placement
# ============================================================================

source flow/lib.tcl
open_stage 5_global_place

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Ports that switch get a buffer of their own. The test inputs are held by
# case analysis in both modes and already drive their trees.
buffer_ports -inputs -outputs -buffer_cell ${cell_prefix}__buf_4

# No wire runs more than 600 um between buffers, so that a net into a small
# gate stays within reach of the ten diodes per gate that antenna repair
# places. These lift the side-area ratio limit of met1 to met4 from 400 to
# 4,339 (3,905 inside the route stage's 10% margin), which a met3 or met4
# run, with 1.6 um2 of side wall per micron, into one nand2_1 input
# (0.2475 um2 of gate) reaches at 604 um.
repair_design -max_wire_length 600

# Timing repair follows the worst path only. With a pass over the total
# negative slack it stayed on its first iteration for a quarter of an hour.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0

global_connect
save_stage 6_repair
report_stage 6_repair

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# Tie cells keep a site clear on each side, because some neighbours break
# the kit's npc.2 rule against them.
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints 7_detail_place
check_macros
check_supplies
save_stage 7_detail_place
report_stage 7_detail_place
