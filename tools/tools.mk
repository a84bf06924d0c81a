# SYNTHESIS
SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_TOOL       = laypnr
PNR_RUN        = $(PNR_TOOL) -exit -threads $(THREADS)

# The tree builder spends skew on timing unless bounded. Sign-off holds the port registers'
# clock arrivals within 500 ps of their mean, so the skew stays under 300 ps.
export PNR_CTS_OPTIONS = -max_skew 0.3

# PICTURES AND DEF READERS
VIEW_TOOL      = openroad
VIEW_RUN       = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash

# EQUIVALENCE
EQUIV_TOOL     = eqcheck
EQUIV_CHECK    = tools/equiv.sh

# SIMULATION
SIM_TOOL       = poppy
SIM_RUN        = $(SIM_TOOL) sim
