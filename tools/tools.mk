# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(PIN) $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(THREADS)

# PLACE AND ROUTE
PNR = laypnr
PNR_RUN = $(PIN) $(PNR) -exit
# The message of a design linked from Liberty alone, expected in a session that only times.
PNR_NO_LEF_MESSAGE = LPN-0068

# EQUIVALENCE
EQUIV = eqcheck

# SIMULATION
SIM = poppy

# VERSIONS
# A new version of any of these rebuilds every stage that it runs.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)
