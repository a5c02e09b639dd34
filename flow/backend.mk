# Teulon-URPF physical flow: clock tree, routing, final database and hand-off views
# Included after flow/flow.mk, whose variables it uses.

export TYPICAL_LIBS := $(call kit_libs,TT) $(LIB_DIR)/fakeram_256x128.lib
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
VIEWS := $(FLOW_BUILD)/views

.PHONY: cts grt route eco final views clock-report scan-shift step-paths sram-window

# clock tree
cts: $(FLOW_BUILD)/cts/teulon_urpf.odb

$(FLOW_BUILD)/cts/teulon_urpf.odb: $(FLOW_BUILD)/place/teulon_urpf.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/slack.tcl flow/scripts/scan.tcl flow/constraints/func.sdc
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/cts.log flow/scripts/cts.tcl

# global route with repair, detailed route, fill; each stage saves its database
grt: $(FLOW_BUILD)/grt/teulon_urpf.odb
route: $(FLOW_BUILD)/route/teulon_urpf.odb

$(FLOW_BUILD)/grt/teulon_urpf.odb: $(FLOW_BUILD)/cts/teulon_urpf.odb flow/scripts/grt.tcl flow/scripts/slack.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/grt.log flow/scripts/grt.tcl

$(FLOW_BUILD)/route/teulon_urpf_routed.odb: $(FLOW_BUILD)/grt/teulon_urpf.odb flow/scripts/route.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/route.log flow/scripts/route.tcl

$(FLOW_BUILD)/route/teulon_urpf.odb: $(FLOW_BUILD)/route/teulon_urpf_routed.odb flow/scripts/fill.tcl
	$(OPENROAD) -log $(@D)/fill.log flow/scripts/fill.tcl

# timing repair on the routed database, with extracted parasitics
# A functional revision makes this database by its own ECO (flow/eco.mk).
eco: $(FLOW_BUILD)/eco/teulon_urpf.odb

# The ECO route of the base and of the revisions: an incremental detailed
# route of the whole database, which needs about 33 GB at 8 threads.
ECO_ROUTE_FILES := flow/scripts/eco_route_full.tcl flow/scripts/supplies.tcl
ECO_ROUTE = mkdir -p $(@D)/route && ECO_IN=$< ECO_OUT=$@ ECO_WORK=$(@D)/route ECO_CHANGED=$(@D)/changed_nets.txt \
  $(OPENROAD) -log $(@D)/route/route.log flow/scripts/eco_route_full.tcl

# The base's route ECO swaps Vt in place for setup and slew, sizes the SRAM
# clock branches that lie outside their window, buffers the hold misses at
# the fast corner, routes the changed nets in the whole database, and trims the SRAM clock
# branches by Vt on the routed layout.
ifeq ($(REVISION_PATCHES),)
$(FLOW_BUILD)/eco/swapped.odb: $(FLOW_BUILD)/route/teulon_urpf.odb flow/scripts/route_eco.tcl flow/scripts/route_eco_apply.tcl flow/scripts/slack.tcl \
  flow/scripts/clock_tree.tcl flow/scripts/sram_windows.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/eco.log flow/scripts/route_eco.tcl
	$(OPENROAD) -log $(@D)/eco_apply.log flow/scripts/route_eco_apply.tcl

$(FLOW_BUILD)/eco/repaired.odb: $(FLOW_BUILD)/eco/swapped.odb flow/scripts/route_fix.tcl flow/scripts/eco_place.tcl
	$(OPENROAD) -log $(@D)/route_fix.log flow/scripts/route_fix.tcl

$(FLOW_BUILD)/eco/routed.odb: $(FLOW_BUILD)/eco/repaired.odb $(ECO_ROUTE_FILES)
	$(ECO_ROUTE)

# SRAM clock trim and setup trim on the routed layout's own parasitics: Vt
# swaps of SRAM branch buffers and of cells on the worst setup paths, which
# change no wire
$(FLOW_BUILD)/eco/teulon_urpf.odb: $(FLOW_BUILD)/eco/routed.odb flow/scripts/sram_trim.tcl flow/scripts/clock_tree.tcl flow/scripts/sram_windows.tcl
	TRIM_MODE=extract TRIM_IN=$< TRIM_WORK=$(@D) $(OPENROAD) -log $(@D)/sram_trim_extract.log flow/scripts/sram_trim.tcl
	TRIM_MODE=find TRIM_WORK=$(@D) TRIM_LIST=$(@D)/sram_trim.txt $(OPENROAD) -log $(@D)/sram_trim.log flow/scripts/sram_trim.tcl
	TRIM_MODE=apply TRIM_IN=$< TRIM_WORK=$(@D) TRIM_OUT=$@ TRIM_LIST=$(@D)/sram_trim.txt $(OPENROAD) -log $(@D)/sram_trim_apply.log flow/scripts/sram_trim.tcl
endif

# final database and GDS
final: $(FLOW_BUILD)/final/teulon_urpf.gds

$(FLOW_BUILD)/final/teulon_urpf.odb: $(FLOW_BUILD)/eco/teulon_urpf.odb flow/scripts/final.tcl flow/scripts/supplies.tcl
	mkdir -p $(@D) $(VIEWS)
	$(OPENROAD) -log $(@D)/final.log flow/scripts/final.tcl

# The technology file is written beside the DEF, because KLayout finds the
# LEFs relative to the DEF and would otherwise stream the GDS without vias.
# The SRAM has no layout in the kit and stays an empty black box.
$(FLOW_BUILD)/final/teulon_urpf.gds: $(FLOW_BUILD)/final/teulon_urpf.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --reference-dir $(@D)
	GDS_ALLOW_EMPTY=fakeram_256x128 $(KLAYOUT) -zz -rd design_name=teulon_urpf \
	  -rd in_def=$(@D)/teulon_urpf.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1

# hand-off views, one session for each corner
views: $(foreach corner,ss tt ff,$(VIEWS)/teulon_urpf_$(corner).lib) $(FLOW_BUILD)/final/teulon_urpf.gds \
  $(foreach mode,func shift,$(VIEWS)/teulon_urpf_$(mode).sdc)

# constraints of each mode for the top, flat
$(VIEWS)/teulon_urpf_%.sdc: $(FLOW_BUILD)/final/teulon_urpf.odb flow/constraints/%.sdc flow/scripts/views_sdc.tcl
	VIEW_MODE=$* $(OPENROAD) -log $(@D)/views_sdc_$*.log flow/scripts/views_sdc.tcl

$(VIEWS)/teulon_urpf_model.sdc: flow/constraints/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/teulon_urpf_ss.lib: VIEW_LIBS = $(SLOW_LIBS)
$(VIEWS)/teulon_urpf_tt.lib: VIEW_LIBS = $(TYPICAL_LIBS)
$(VIEWS)/teulon_urpf_ff.lib: VIEW_LIBS = $(FAST_LIBS)

$(VIEWS)/teulon_urpf_ss.spef: $(FLOW_BUILD)/final/teulon_urpf.odb flow/scripts/views_spef.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/views_spef.log flow/scripts/views_spef.tcl

$(VIEWS)/teulon_urpf_%.lib: $(VIEWS)/teulon_urpf_ss.spef $(VIEWS)/teulon_urpf_model.sdc flow/scripts/views.tcl flow/scripts/final_netlist.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS)" $(OPENROAD) -log $(@D)/views_$*.log flow/scripts/views.tcl

# project checks on the built layout
clock-report: $(VIEWS)/teulon_urpf_ss.spef
	$(OPENROAD) -log $(FLOW_BUILD)/final/clock_report.log scripts/clock_report.tcl

# window of the SRAM clock offsets that the routed paths allow, SS and FF
sram-window: $(VIEWS)/teulon_urpf_ss.spef
	for corner in ss ff; do \
	  SRAM_WINDOW_CORNER=$$corner $(OPENROAD) -log $(FLOW_BUILD)/final/sram_window_$$corner.log scripts/sram_window.tcl || exit 1; \
	done

scan-shift: $(FLOW_BUILD)/final/teulon_urpf.odb
	scripts/scan_shift.sh $(FLOW_BUILD)/final/teulon_urpf.v $(FLOW_BUILD)/cts/scan_chains.txt $(FLOW_BUILD)/scan_shift

# worst setup path of each trie-step cycle and port group, routed and extracted
step-paths: $(VIEWS)/teulon_urpf_ss.spef
	STAGE=final $(OPENROAD) -log $(FLOW_BUILD)/final/step_paths.log flow/scripts/step_paths.tcl
