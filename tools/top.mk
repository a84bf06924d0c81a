# TOP LEVEL
# Synthesis of the top with its partitions as black boxes.
SYNTH_TOP_SCRIPT = tools/synth_top.tcl
SYNTH_TOP_RUN    = $(SYNTH_TOOL) $(SYNTH_TOP_SCRIPT)
