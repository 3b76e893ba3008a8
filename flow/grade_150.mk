# ==============================================================================
# grade_150.mk : ORFS synthesis settings of the 150 MHz grade
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Mapping by unit
# ------------------------------------------------------------------------------

# Timed at 6.66 ns on the routed 1.1 block, only the vote sequencer, the
# refit and the register block have register paths under the ideal margin
# of 0.45 ns that the grade's clock budget asks for. These units are mapped
# by ORFS's delay script. The refit's two dividers keep the area mapping:
# mapped for delay they grew by half and their paths came out 0.57 ns
# slower after placement (run r28). Every other unit keeps the area mapping of 1.0,
# since its paths already keep the margin at 6.66 ns. Neither script reads
# ABC's delay target. Yosys's own script, which does, gave a slower refit
# at a target of 5.1 ns (-0.855 ns at placement, run r26).
export SYNTH_SCRIPT        = $(project_dir)/flow/grade_synth.tcl
export GRADE_DELAY_UNITS   = czf_vote_seq czf_refit czf_cfg_regs
export GRADE_DELAY_SCRIPT  = $(SCRIPTS_DIR)/abc_speed.script
