# ------------------------------------------------------------------
# handoff_tools.mk
# Simulator command of the hand-off's workload activity
# ------------------------------------------------------------------

# The workload run on the routed netlists, in four states and without
# timing, with the switching of the design under test written as SAIF.
# Arguments: cell and memory models, netlists, argument file, bench
# top, scope, SAIF
HANDOFF_SIMULATOR = poppy sim --threads $(CHECK_THREADS)

handoff_activity_run = $(HANDOFF_SIMULATOR) $(addprefix -v ,$(1)) $(2) -f $(3) --top $(4) -nospecify \
                       --activity $(6) --activity-scope $(5)
