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
# The final extraction runs in the open tool too, whose extractor is the one
# that the kit's rules are written for. From the same DEF and rules, laypnr's
# extraction gave 1.5% more capacitance in all, 8% more on nets under 10 fF
# (runs/correlation-1.rst).
extractor = openroad -exit -no_init -no_splash -threads $(JOBS) $(1)
# Highlights need the viewer's window, so the script ends with exit itself.
gui_viewer = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(JOBS) $(1) </dev/null

# EQUIVALENCE
# equivalence: top, work folder, netlist, stages folder, clocks, sources
equivalence = bash $(PROJECT)/tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" $(6)

# LOG EXCERPTS
# The last line of each kind: congestion after the first global route, any
# edge left over its adjusted capacity after the repairs (GRT-9010, while
# GRT-1279 says that the last incremental route left none), and the antenna
# diodes added there.
global_route_excerpt = $(foreach kind,'^Total[[:space:]]' GRT-9010 GRT-1279 GRT-0015,grep -E $(kind) $(1) | tail -1 || true;)
# The last full route after the repairs (tools/final_global_route.tcl) must
# leave no edge over its adjusted capacity (GRT-9010) and a congestion total
# of 0.
global_route_check = awk '/^final global route/ { kept = ""; next } { kept = kept $$0 "\n" } END { printf "%s", kept }' \
    $(1) >$(1).final; \
    grep -q '^Total ' $(1).final || { echo "global route: no final congestion report in $(1)"; exit 1; }; \
    ! grep -E 'GRT-9010' $(1).final || { echo "global route: edges over the adjusted capacity"; exit 1; }; \
    grep '^Total ' $(1).final | tail -1 | awk '{ if ($$NF != 0) { print "global route: congestion total " $$NF; exit 1 } }'
# Router markers after the last pass, antennas and the kept round of repair
# on extracted wires.
detailed_route_excerpt = $(foreach kind,'Number.of.violations' ANT-0002 'RCX-091[01]',grep -E $(kind) $(1) | tail -1 || true;)
