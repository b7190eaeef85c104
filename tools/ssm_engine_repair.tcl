# ======================================================================
# ssm_engine_repair.tcl
# laypnr repair settings of the top level
# ======================================================================

# laypnr's setup repair stops early where its worst end looks out of
# reach, and leaves ends that it could close. The exponential of the
# shared arithmetic is such an end at the top. The setting is kept in
# the database, so the later steps' repairs follow it too.
set_opt_config -close_reachable 1

# Setup repair gives slack beyond its target away for area, and at the
# top it did so in the running sum's exponential, whose full adders come
# in one size only. Its paths are repaired with 75 ps in hand, so that
# they keep over 50 ps after the tree (run exp-stage-1).
set_path_margin -setup -to [get_cells -quiet -filter "is_sequential" u_loader.u_running_sum.u_exp.*] 75
