# ============================================================================
# trunk_plan.tcl
# clk_core trunk plan: regions, gates and latency
# ============================================================================

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Planned mean clk_core latency of every region at ss_100C_1v60, with the
# specification's tolerance, insertion limit and skew limit (ns). The mean
# was set from the first trial of the equal-path trunk at the clock tree
# stage (run r13), whose region means lay between 3.13 and 3.28 ns.
set trunk_latency    3.20
set trunk_tolerance  0.25
set trunk_insertion  3.50
set trunk_skew       0.70

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# region   gate instance                    taps of its gates and clones
#   A link region's clones sit above its bank (pipe tap) and below it (row
#   tap, beside clk0). The engine's clones take the engine taps and the row
#   taps under the banks, where the merger buffers lie. The always-on region
#   holds every clk_core sink that no gate drives; its gates have the enable
#   tied high and take the nearest tap. The registers region holds the
#   control registers and event counters, which change only on a register
#   write or a counted event. The access region holds the bridge's access
#   registers, its response word and the memory answer, which change only
#   while an AHB access starts or is under way.
set trunk_regions {
    link0     {g_link_gate[0].u_gate.u_cell}   pipe_row
    link1     {g_link_gate[1].u_gate.u_cell}   pipe_row
    link2     {g_link_gate[2].u_gate.u_cell}   pipe_row
    link3     {g_link_gate[3].u_gate.u_cell}   pipe_row
    link4     {g_link_gate[4].u_gate.u_cell}   pipe_row
    link5     {g_link_gate[5].u_gate.u_cell}   pipe_row
    link6     {g_link_gate[6].u_gate.u_cell}   pipe_row
    link7     {g_link_gate[7].u_gate.u_cell}   pipe_row
    engine    {u_engine_gate.u_cell}           engine_row
    member    {u_member_gate.u_cell}           member
    walk      {u_walk_gate.u_cell}             walk
    registers {u_regs.u_register_gate.u_cell}  nearest
    access    {u_ahb_bridge.u_access_gate.u_cell} nearest
    always_on {}                               nearest
}
