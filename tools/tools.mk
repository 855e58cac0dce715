# VERSIONS
tool_versions = gatesyn --version; $(ROUTER) -version; eqcheck --version; openroad -version

# SYNTHESIS
# synthesize: top, output folder, SDC, sources
synthesize = gatesyn --run-record $(2)/run.json $(PROJECT)/tools/synth.tcl $(1) $(2) $(3) $(4)

# PLACE AND ROUTE
# The flow's stages and the project's own Tcl run in laypnr, which reads
# OpenROAD's commands. Pictures need the open tool, since laypnr draws none.
ROUTER = /usr/local/bin/laypnr
router = $(ROUTER) -exit -no_init -threads $(JOBS) $(1)
ORFS_TOOLS = OPENROAD_EXE=$(ROUTER)
viewer = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(JOBS) $(1)

# EQUIVALENCE
# equivalence: top, work folder, netlist, stages folder, clocks, sources
equivalence = bash $(PROJECT)/tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" $(6)
