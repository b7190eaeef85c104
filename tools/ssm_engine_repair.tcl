# ======================================================================
# ssm_engine_repair.tcl
# laypnr repair settings of the top level
# ======================================================================

# laypnr's setup repair stops early where its worst end looks out of
# reach, and leaves ends that it could close. The exponential of the
# shared arithmetic is such an end at the top. The setting is kept in
# the database, so the later steps' repairs follow it too.
set_opt_config -close_reachable 1
