# Teulon-URPF functional ECOs on the routed database
# Included after flow/backend.mk. A revision starts from the final layout of
# the one before it and ends in the same final files (make REV=eco1 eco-final).

ECO_START_eco1 := build/base/final
ECO_START_eco2 := build/eco1/final
ECO_BASE_NETLIST_eco1 := build/base/synth/teulon_urpf.v
ECO_BASE_NETLIST_eco2 := build/eco1/synth/teulon_urpf.v
ECO_CHAINS_eco1 := build/base/cts/scan_chains.txt
ECO_CHAINS_eco2 := build/eco1/cts/scan_chains.txt
ECO_EARLIER_eco2 := eco1
# eco2's repair buffers its new loads off start nets that miss setup
# (flow/scripts/eco_repair.tcl, shared start nets); eco1 was made and
# signed off without that step (runs 68 and 71).
ECO_ISOLATE_eco2 := 1
# eco2's pending setup row excuses eco1's miss alone, so the ECO timing stage
# fails on any setup miss of a path through eco2's own cells.
ECO_OWN_SETUP_eco2 := met

ECO_START ?= $(ECO_START_$(REV))
ECO_BASE_NETLIST ?= $(ECO_BASE_NETLIST_$(REV))
ECO_NETLIST ?= $(FLOW_BUILD)/synth/teulon_urpf.v
export ECO_REVISION := $(REV)
export ECO_START_CHAINS := $(ECO_CHAINS_$(REV))
export ECO_ISOLATE := $(ECO_ISOLATE_$(REV))
export ECO_OWN_SETUP := $(ECO_OWN_SETUP_$(REV))

.PHONY: eco-plan eco-final eco-timing eco-cells-bad eco-timing-bad

ifneq ($(REVISION_PATCHES),)
eco-plan: $(FLOW_BUILD)/eco/plan.txt
eco-final: $(FLOW_BUILD)/final/teulon_urpf.gds $(FLOW_BUILD)/eco/new_cells.txt $(FLOW_BUILD)/eco/eco.spef \
  $(FLOW_BUILD)/pdn/power_sources.toml

# The revision keeps the grid of its start layout, and with it the bump feed
# points that the grid stage wrote there.
$(FLOW_BUILD)/pdn/power_sources.toml: $(ECO_START)/../pdn/power_sources.toml
	mkdir -p $(@D)
	cp $< $@
eco-timing: $(FLOW_BUILD)/eco/eco.spef

$(FLOW_BUILD)/start/teulon_urpf.odb: $(ECO_START)/teulon_urpf.odb
	mkdir -p $(@D)
	cp $< $@

# cells to add, from the synthesized netlists of the start and of the revision
$(FLOW_BUILD)/eco/plan.txt: $(ECO_BASE_NETLIST) $(ECO_NETLIST) $(ECO_START)/teulon_urpf.v scripts/eco_cells.py
	mkdir -p $(@D)
	python3 scripts/eco_cells.py plan --base $(ECO_BASE_NETLIST) --patched $(ECO_NETLIST) \
	  --start $(ECO_START)/teulon_urpf.v --prefix $(REV) --earlier $(ECO_EARLIER_$(REV)) \
	  --work $(@D)/netlists --out $@ --points $(@D)/points.txt | tee $(@D)/plan.log; test $${PIPESTATUS[0]} -eq 0

# edits, placement and global route, then detailed route, in sessions of their own
$(FLOW_BUILD)/eco/placed.odb: $(FLOW_BUILD)/start/teulon_urpf.odb $(FLOW_BUILD)/eco/plan.txt $(ECO_START_CHAINS) flow/scripts/eco_apply.tcl flow/scripts/supplies.tcl
	$(OPENROAD) -log $(@D)/eco_apply.log flow/scripts/eco_apply.tcl

# timing repair of the new logic at global route: setup at the slow corner,
# then hold at the fast corner, each in a session of its own
$(FLOW_BUILD)/eco/repaired_slow.odb: $(FLOW_BUILD)/eco/placed.odb flow/scripts/eco_repair.tcl flow/scripts/eco_place.tcl flow/scripts/supplies.tcl
	ECO_CORNER=slow ECO_IN=$< ECO_OUT=$@ $(OPENROAD) -log $(@D)/eco_repair_slow.log flow/scripts/eco_repair.tcl

$(FLOW_BUILD)/eco/repaired.odb: $(FLOW_BUILD)/eco/repaired_slow.odb flow/scripts/eco_repair.tcl
	ECO_CORNER=fast ECO_IN=$< ECO_OUT=$@ $(OPENROAD) -log $(@D)/eco_repair_fast.log flow/scripts/eco_repair.tcl

$(FLOW_BUILD)/eco/teulon_urpf.odb: $(FLOW_BUILD)/eco/repaired.odb $(ECO_ROUTE_FILES)
	$(ECO_ROUTE)

# timing on extracted parasitics, in a session that writes no database
$(FLOW_BUILD)/eco/eco.spef: $(FLOW_BUILD)/eco/teulon_urpf.odb flow/scripts/eco_timing.tcl flow/scripts/slack.tcl
	$(OPENROAD) -log $(@D)/eco_timing.log flow/scripts/eco_timing.tcl

# cells added and moved against the start layout, and the names for [frozen]
$(FLOW_BUILD)/eco/new_cells.txt: $(FLOW_BUILD)/final/teulon_urpf.odb scripts/eco_cells.py
	python3 scripts/eco_cells.py count $(ECO_START)/teulon_urpf.def $(FLOW_BUILD)/final/teulon_urpf.def \
	  --except-list $@.tmp --frozen-list $(@D)/frozen_changes.txt | tee $(@D)/cells.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
endif

# The ECO timing stage must fail on eco2 when its own paths must have 400 ps,
# more than the worst of them (+172.2 ps in run 90).
eco-timing-bad:
	mkdir -p build/eco2/eco_timing_bad
	if REV=eco2 FLOW_BUILD=build/eco2 ECO_REVISION=eco2 ECO_OWN_SETUP=met ECO_OWN_MARGIN=400 \
	  ECO_SPEF=build/eco2/eco_timing_bad/eco.spef $(OPENROAD) -log build/eco2/eco_timing_bad/eco_timing.log \
	  flow/scripts/eco_timing.tcl > /dev/null; then \
	  echo "eco-timing-bad: the stage passed with a 400 ps margin"; exit 1; fi
	grep "functional eco FAIL" build/eco2/eco_timing_bad/eco_timing.log

# The count must fail on a layout with 301 cells moved.
ECO_BAD := build/eco1/eco_bad
eco-cells-bad:
	mkdir -p $(ECO_BAD)
	for shift in 0 54; do \
	  { echo "UNITS DISTANCE MICRONS 1000 ;"; echo "COMPONENTS 301 ;"; \
	    for index in $$(seq 0 300); do \
	      echo "    - cell_$$index INVx1_ASAP7_75t_L + PLACED ( $$((index * 216 + shift)) 2160 ) N ;"; \
	    done; echo "END COMPONENTS"; } > $(ECO_BAD)/moved_$$shift.def; \
	done
	if python3 scripts/eco_cells.py count $(ECO_BAD)/moved_0.def $(ECO_BAD)/moved_54.def > $(ECO_BAD)/count.log; then \
	  echo "eco-cells-bad: the count passed 301 moved cells"; exit 1; fi
	grep "eco cells FAIL: 301 cells added or moved" $(ECO_BAD)/count.log
