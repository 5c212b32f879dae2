# SYNTHESIS
# gatesyn reads its settings from the environment that the calling rule exports.
SYNTHESIS = gatesyn tools/synth.tcl

# LAYOUT
# laypnr runs the OpenROAD stage scripts of flow/lib as they are.
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_LOG = -log

# EQUIVALENCE
EQUIVALENCE = tools/eqcheck/run.sh

# SIMULATION
SIMULATOR = poppy sim

# HOOKS
# The layout tool's own settings for each level, which the stage scripts source when given.
TOP_HOOK := tools/hooks/nolina_rde.tcl
