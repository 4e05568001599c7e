BUILD := build
PARTITIONS := kfd_screen kfd_refine
LEVELS := $(PARTITIONS) kfd_top
OPENROAD := openroad -exit -no_init
YOSYS := yosys
TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
RTL := $(sort $(wildcard rtl/*.sv))

PLATFORM_TCL := flow/common/platform.tcl flow/common/open.tcl
SYNTH_TCL := flow/common/platform.tcl flow/common/synth.tcl
FLOORPLAN_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/scan_swap.tcl flow/common/outline.tcl
PDN_TCL := $(PLATFORM_TCL) flow/common/pdn_partition.tcl
PLACE_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/place.tcl flow/common/checks.tcl \
  flow/common/scan_enable.tcl flow/common/module_areas.tcl flow/common/port_registers.tcl \
  flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/split_nets.tcl
CTS_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/cts.tcl flow/common/rail_ends.tcl
GRT_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/grt.tcl flow/common/input_hold.tcl
ROUTE_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/route.tcl
ECO_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/eco_setup.tcl flow/common/eco_extract.tcl \
  flow/common/eco_edit.tcl flow/common/eco_route.tcl flow/common/eco_input_hold.tcl flow/common/route_check.tcl \
  flow/common/eco_vt.tcl
FINISH_TCL := $(PLATFORM_TCL) flow/common/macros.tcl flow/common/finish.tcl
ABSTRACT_TCL := flow/common/platform.tcl flow/common/abstract.tcl
HOLD_ROUND = LEVEL=$(1) ECO_START=$(BUILD)/$(1)/6_3_eco.odb ECO_NAME=$(BUILD)/$(1)/6_4_hold \
  ECO_EDITS="$(wildcard flow/$(1)/hold_round.tcl) flow/common/eco_hold_endpoints.tcl" ECO_REPAIR=0

# partition views for the top come from the routed partitions; PARTITION_STAGE=4_place starts the top early
PARTITION_STAGE ?= 6_final

.PHONY: all synth floorplan pdn place cts grt route eco gds abstract handoff images ci-flow check-floorplan check-floorplan-self-test clean FORCE
all: place

# Each stage runs again when the content of one of its inputs changes: the stage depends on a stamp of
# checksums, which is rewritten only when a checksum differs.
define stages
$(BUILD)/$(1)/synth.sum: FORCE
	@mkdir -p $$(@D)
	@scripts/stamp.sh $$@ $(RTL) $(SYNTH_TCL) flow/$(1)/setup.tcl flow/$(1)/synth.tcl

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sum
	TMPDIR=/tmp $(TIME) $(YOSYS) -c flow/$(1)/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/1_synth.v $(3) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $(FLOORPLAN_TCL) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
	  flow/$(1)/pins.tcl constraints/$(1).func.sdc

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$(TIME) $(OPENROAD) flow/$(1)/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1

$(BUILD)/$(1)/pdn.sum: $(BUILD)/$(1)/2_floorplan.odb FORCE
	@scripts/stamp.sh $$@ $$< $(PDN_TCL) $(2) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.sum
	$(TIME) $(OPENROAD) flow/$(1)/pdn.tcl > $(BUILD)/$(1)/pdn.log 2>&1

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/3_pdn.odb $(3) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $(PLACE_TCL) flow/$(1)/setup.tcl flow/$(1)/place.tcl flow/$(1)/pins.tcl \
	  constraints/$(1).func.sdc $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.sum
	$(TIME) $(OPENROAD) flow/$(1)/place.tcl > $(BUILD)/$(1)/place.log 2>&1

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/4_place.odb $(3) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $(CTS_TCL) flow/$(1)/setup.tcl flow/$(1)/cts.tcl constraints/$(1).func.sdc

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/cts.sum
	$(TIME) $(OPENROAD) flow/$(1)/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1

$(BUILD)/$(1)/grt.sum: $(BUILD)/$(1)/5_cts.odb FORCE
	@scripts/stamp.sh $$@ $$< $(GRT_TCL) flow/$(1)/setup.tcl flow/$(1)/grt.tcl constraints/$(1).func.sdc

$(BUILD)/$(1)/6_1_grt.odb: $(BUILD)/$(1)/grt.sum
	$(TIME) $(OPENROAD) flow/$(1)/grt.tcl > $(BUILD)/$(1)/grt.log 2>&1

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/6_1_grt.odb FORCE
	@scripts/stamp.sh $$@ $$< $(ROUTE_TCL) flow/$(1)/setup.tcl flow/$(1)/route.tcl

$(BUILD)/$(1)/6_2_route.odb: $(BUILD)/$(1)/route.sum
	$(TIME) $(OPENROAD) flow/$(1)/route.tcl > $(BUILD)/$(1)/route.log 2>&1

# the last misses repaired on the routed database, and only the changed nets routed again
$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/6_2_route.odb FORCE
	@scripts/stamp.sh $$@ $$< $(ECO_TCL) flow/$(1)/setup.tcl $(wildcard flow/$(1)/eco.tcl) \
	  $(wildcard flow/$(1)/hold_round.tcl) constraints/$(1).func.sdc

$(BUILD)/$(1)/6_3_eco.odb: $(BUILD)/$(1)/eco.sum
	LEVEL=$(1) $(TIME) $(OPENROAD) flow/common/eco_extract.tcl > $(BUILD)/$(1)/eco_extract.log 2>&1
	LEVEL=$(1) $(TIME) $(OPENROAD) flow/common/eco_edit.tcl > $(BUILD)/$(1)/eco_edit.log 2>&1
	LEVEL=$(1) $(TIME) $(OPENROAD) flow/common/eco_route.tcl > $(BUILD)/$(1)/eco_route.log 2>&1

# The hold round: the ECO stage once more on its own routed database, with that route's extraction, for the hold
# misses that its route left (flow/common/eco_hold_endpoints.tcl), after a level's own edits of that round
# (flow/LEVEL/hold_round.tcl, where there is one). With none, it routes nothing. Setup that its route leaves short is
# then mended by threshold swaps alone (flow/common/eco_vt.tcl).
$(BUILD)/$(1)/hold.sum: $(BUILD)/$(1)/6_3_eco.odb FORCE
	@scripts/stamp.sh $$@ $$< $(ECO_TCL) flow/common/eco_hold_endpoints.tcl flow/$(1)/setup.tcl \
	  $(wildcard flow/$(1)/eco.tcl) $(wildcard flow/$(1)/hold_round.tcl) constraints/$(1).func.sdc

$(BUILD)/$(1)/6_4_hold.odb: $(BUILD)/$(1)/hold.sum
	$(call HOLD_ROUND,$(1)) $(TIME) $(OPENROAD) flow/common/eco_extract.tcl > $(BUILD)/$(1)/hold_extract.log 2>&1
	$(call HOLD_ROUND,$(1)) $(TIME) $(OPENROAD) flow/common/eco_edit.tcl > $(BUILD)/$(1)/hold_edit.log 2>&1
	$(call HOLD_ROUND,$(1)) $(TIME) $(OPENROAD) flow/common/eco_route.tcl > $(BUILD)/$(1)/hold_route.log 2>&1
	$(call HOLD_ROUND,$(1)) $(TIME) $(OPENROAD) flow/common/eco_vt.tcl > $(BUILD)/$(1)/hold_vt.log 2>&1

$(BUILD)/$(1)/finish.sum: $(BUILD)/$(1)/6_4_hold.odb FORCE
	@scripts/stamp.sh $$@ $$< $(FINISH_TCL) flow/$(1)/setup.tcl flow/$(1)/finish.tcl

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/finish.sum
	$(TIME) $(OPENROAD) flow/$(1)/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1

$(BUILD)/$(1)/gds.sum: $(BUILD)/$(1)/6_final.odb $(4) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) scripts/stream_gds.sh

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.sum
	$(TIME) scripts/stream_gds.sh $(1) $(5) > $(BUILD)/$(1)/gds.log 2>&1

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
cts-$(1): $(BUILD)/$(1)/5_cts.odb
grt-$(1): $(BUILD)/$(1)/6_1_grt.odb
route-$(1): $(BUILD)/$(1)/6_final.odb
eco-$(1): $(BUILD)/$(1)/6_4_hold.odb
gds-$(1): $(BUILD)/$(1)/6_final.gds
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) gds-$(1)
endef

# partition views for the top: an abstract LEF and one Liberty model a corner, each corner in a session of its own
define views
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$(PARTITION_STAGE).odb FORCE
	@scripts/stamp.sh $$@ $$< $(ABSTRACT_TCL) flow/$(1)/setup.tcl constraints/$(1).func.sdc

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).ss.lib $(BUILD)/$(1)/$(1).ff.lib $(BUILD)/$(1)/$(1).tt.lib &: $(BUILD)/$(1)/views.sum
	LEVEL=$(1) CORNER=ss STAGE=$(PARTITION_STAGE) $(TIME) $(OPENROAD) flow/common/abstract.tcl > $(BUILD)/$(1)/views.ss.log 2>&1
	LEVEL=$(1) CORNER=ff STAGE=$(PARTITION_STAGE) $(TIME) $(OPENROAD) flow/common/abstract.tcl > $(BUILD)/$(1)/views.ff.log 2>&1
	LEVEL=$(1) CORNER=tt STAGE=$(PARTITION_STAGE) $(TIME) $(OPENROAD) flow/common/abstract.tcl > $(BUILD)/$(1)/views.tt.log 2>&1

abstract-$(1): $(BUILD)/$(1)/$(1).lef
.PHONY: abstract-$(1)
endef

PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(foreach view,lef ss.lib ff.lib tt.lib,$(BUILD)/$(level)/$(level).$(view)))

PARTITION_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)

$(foreach level,$(PARTITIONS),$(eval $(call stages,$(level),flow/common/pdn_partition.tcl,,,)))
$(foreach level,$(PARTITIONS),$(eval $(call views,$(level))))
$(eval $(call stages,kfd_top,flow/kfd_top/pdn.tcl,$(PARTITION_VIEWS),$(PARTITION_GDS),$(PARTITIONS)))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
eco: $(foreach level,$(LEVELS),eco-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
abstract: $(foreach level,$(PARTITIONS),abstract-$(level))

# placement pictures, offscreen
images: place
	for level in $(LEVELS); do \
	  LEVEL=$$level RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl > $(BUILD)/$$level/image.log 2>&1 || exit 1; \
	done

# the main partition through placement, stopping on an unconstrained endpoint, an unmatched name,
# an illegal macro or an unconnected supply
ci-flow: place-kfd_screen
	scripts/check_floorplan.sh kfd_screen

check-floorplan: place
	scripts/check_floorplan.sh $(LEVELS)

# damages each placed database in memory and passes only if the check then fails
check-floorplan-self-test: place
	scripts/check_floorplan.sh --self-test $(LEVELS)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/kfd_screen_eco $(BUILD)/kfd_top_eco

# every level from a clean checkout to GDS and the clamp ECO, the installed sign-off on each (recording its figures
# in runs/signoff.csv), then the project's own checks; it takes hours and runs outside continuous integration. Each
# level is built and signed off in a make of its own, so a level whose flow stops leaves the others signed off.
SIGNOFF_LEVELS := $(LEVELS) kfd_screen_eco kfd_top_eco
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	for check in scan-sim scan-sim-self-test four-state four-state-netlist flat-timing targets targets-self-test; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

signoff-kfd_screen: gds-kfd_screen
signoff-kfd_refine: gds-kfd_refine
signoff-kfd_top: gds-kfd_top
signoff-kfd_screen_eco: eco-clamp eco-cases
signoff-kfd_top_eco: eco-top eco-cases
$(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)):
	signoff run signoff/$(@:signoff-%=%).toml --record --out $(BUILD)/signoff/$(@:signoff-%=%) -j $(SIGNOFF_JOBS)

# tests, as continuous integration runs them
SIGNOFF_JOBS ?= 12
PYTHON ?= python3
.PHONY: flat-timing flat-timing-placed scan-sim scan-sim-self-test signoff targets targets-self-test \
  $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level))

# targets that the sign-off command does not measure (SLVT share, insertion delay and skew, the links' clock
# arrivals, the floorplan), on the furthest database of each level
targets:
	scripts/targets.sh $(LEVELS)

targets-self-test:
	scripts/targets.sh --self-test $(LEVELS)

# scan shift simulation of every chain of every level, on the routed databases
scan-sim: route
	scripts/scan_shift.sh $(LEVELS)

# breaks one chain of each level in the simulated netlist and passes only if the flush then fails
scan-sim-self-test: route
	scripts/scan_shift.sh --self-test $(LEVELS)


# both levels flat with extracted parasitics, in all four contexts of kfd_screen; ASAP7 has one set of RC rules,
# so the one SPEF of each level serves both corners
FLAT_SPEF := $(foreach level,$(LEVELS),--spef $(level)=$(BUILD)/$(level)/6_final.spef)
flat-timing: route
	scripts/flat_timing.sh $(FLAT_SPEF)

# the same on placed databases, with estimated parasitics and ideal clocks
flat-timing-placed: place
	scripts/flat_timing.sh --placed

.PHONY: test test-model test-docs test-signoff test-early four-state four-state-netlist

test: test-model test-docs four-state test-signoff ci-flow test-early
	scripts/check_floorplan.sh --self-test kfd_screen

test-model:
	$(PYTHON) -m pytest -q model

# no control output unknown after reset, in Icarus on the RTL, then the same with one reset copy forced unknown
four-state:
	scripts/four_state.sh
	scripts/four_state.sh --self-test

four-state-netlist: synth
	scripts/four_state.sh --netlist
	scripts/four_state.sh --netlist --self-test

test-docs:
	for file in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; done

# the top's mutants are drawn over every module, the partitions' included; coverage runs from the RTL freeze on
test-signoff:
	signoff run signoff/kfd_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-kfd_top -j $(SIGNOFF_JOBS)
	signoff run signoff/kfd_screen.toml --only lock,design,bench --out $(BUILD)/signoff/ci-kfd_screen -j $(SIGNOFF_JOBS)
	signoff run signoff/kfd_refine.toml --only lock,design,bench --out $(BUILD)/signoff/ci-kfd_refine -j $(SIGNOFF_JOBS)

test-early: place-kfd_screen synth-kfd_refine synth-kfd_top
	signoff run signoff/kfd_screen.toml --early $(BUILD)/kfd_screen/4_place.odb --out $(BUILD)/signoff/early-kfd_screen -j $(SIGNOFF_JOBS)
	signoff run signoff/kfd_refine.toml --early $(BUILD)/kfd_refine/1_synth.v --out $(BUILD)/signoff/early-kfd_refine -j $(SIGNOFF_JOBS)
	signoff run signoff/kfd_top.toml --early $(BUILD)/kfd_top/1_synth.v --out $(BUILD)/signoff/early-kfd_top -j $(SIGNOFF_JOBS)

# clamp ECO: the frozen RTL and testbench copied to build/eco/src with the patches in eco/ applied there, and the
# cases generated there with the clamp rule and the ECO's margin case
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CASES := $(ECO_SRC)/tests/cases/margins/job.hex
WRAP_CASES := $(BUILD)/eco/wrap/margins/job.hex
.PHONY: eco-rtl eco-cases eco-bench eco-near-miss

eco-rtl:
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; done

# the margin case is written last, so its job table stands only after a complete run
$(ECO_CASES): model/gen_cases.py model/kfd_model.py
	rm -rf $(ECO_SRC)/tests/cases
	mkdir -p $(ECO_SRC)/tests
	$(PYTHON) model/gen_cases.py --screen-rule clamp --eco --out $(ECO_SRC)/tests/cases > $(BUILD)/eco/cases.log

# the same cases with the frozen wrap rule, on which the frozen RTL must pass the margin case
$(WRAP_CASES): model/gen_cases.py model/kfd_model.py
	rm -rf $(BUILD)/eco/wrap
	mkdir -p $(BUILD)/eco
	$(PYTHON) model/gen_cases.py --eco --out $(BUILD)/eco/wrap > $(BUILD)/eco/wrap.log

eco-cases: $(ECO_CASES)

# every run of the testbench on the patched copy, through the sign-off command
eco-bench: eco-rtl eco-cases
	signoff run signoff/kfd_top_eco.toml --only design,bench --out $(BUILD)/signoff/eco-bench -j $(SIGNOFF_JOBS)

# the margin case on the frozen RTL (fails), on the patched copy (passes) and on near misses of the clamp (each fails)
eco-near-miss: eco-rtl eco-cases $(WRAP_CASES)
	eco/near_miss.sh

# clamp ECO, layout: the patched kfd_probe_addr mapped on its own, put into the signed-off kfd_screen by
# eco/kfd_screen_clamp.tcl in the three ECO sessions, then filled, written out and streamed in build/kfd_screen_eco
ECO_LEVEL := $(BUILD)/kfd_screen_eco
ECO_CLAMP := LEVEL=kfd_screen ECO_START=$(BUILD)/kfd_screen/6_final.odb ECO_NAME=$(ECO_LEVEL)/6_3_eco \
  ECO_EDITS=eco/kfd_screen_clamp.tcl ECO_REPAIR=0
.PHONY: eco-clamp eco-clamp-edit eco-clamp-instances

$(ECO_LEVEL)/synth.sum: $(BUILD)/kfd_screen/1_synth.v eco-rtl FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $< $(ECO_SRC)/rtl/kfd_probe_addr.sv $(SYNTH_TCL) flow/kfd_screen/setup.tcl \
	  eco/kfd_screen_clamp_synth.tcl

$(ECO_LEVEL)/1_synth.v $(ECO_LEVEL)/kfd_probe_addr.v &: $(ECO_LEVEL)/synth.sum
	TMPDIR=/tmp $(TIME) $(YOSYS) -c eco/kfd_screen_clamp_synth.tcl > $(ECO_LEVEL)/synth.log 2>&1

$(ECO_LEVEL)/eco.sum: $(BUILD)/kfd_screen/6_final.odb $(ECO_LEVEL)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO_LEVEL)/kfd_probe_addr.v $(ECO_TCL) eco/kfd_screen_clamp.tcl \
	  flow/kfd_screen/setup.tcl constraints/kfd_screen.func.sdc

# the edit session writes the list of changes and the database at global routing, which the route session reads
$(ECO_LEVEL)/6_3_eco_grt.odb: $(ECO_LEVEL)/eco.sum
	$(ECO_CLAMP) $(TIME) $(OPENROAD) flow/common/eco_extract.tcl > $(ECO_LEVEL)/eco_extract.log 2>&1
	$(ECO_CLAMP) $(TIME) $(OPENROAD) flow/common/eco_edit.tcl > $(ECO_LEVEL)/eco_edit.log 2>&1

$(ECO_LEVEL)/6_3_eco.odb: $(ECO_LEVEL)/6_3_eco_grt.odb
	$(ECO_CLAMP) $(TIME) $(OPENROAD) flow/common/eco_route.tcl > $(ECO_LEVEL)/eco_route.log 2>&1

$(ECO_LEVEL)/finish.sum: $(ECO_LEVEL)/6_3_eco.odb FORCE
	@scripts/stamp.sh $@ $< $(FINISH_TCL) flow/kfd_screen/setup.tcl flow/kfd_screen/finish.tcl

$(ECO_LEVEL)/6_final.odb $(ECO_LEVEL)/6_final.def $(ECO_LEVEL)/6_final.v $(ECO_LEVEL)/6_final.spef &: $(ECO_LEVEL)/finish.sum
	LEVEL_DIR=$(ECO_LEVEL) FINISH_START=$(ECO_LEVEL)/6_3_eco.odb $(TIME) $(OPENROAD) flow/kfd_screen/finish.tcl > $(ECO_LEVEL)/finish.log 2>&1

$(ECO_LEVEL)/gds.sum: $(ECO_LEVEL)/6_final.odb FORCE
	@scripts/stamp.sh $@ $< scripts/stream_gds.sh

$(ECO_LEVEL)/6_final.gds: $(ECO_LEVEL)/gds.sum
	LEVEL_DIR=$(ECO_LEVEL) $(TIME) scripts/stream_gds.sh kfd_screen > $(ECO_LEVEL)/gds.log 2>&1

# the changed instances as the hand-off takes them, generated from the edit session's list and committed
eco/kfd_screen_clamp_instances.txt: $(ECO_LEVEL)/6_3_eco_grt.odb
	{ echo "# generated by make eco-clamp-instances from $(ECO_LEVEL)/6_3_eco.changes.txt, without its rerouted nets"; \
	  sed -e '/^rerouted /d' -e 's/\\//g' $(ECO_LEVEL)/6_3_eco.changes.txt; } > $@

eco-clamp-edit: $(ECO_LEVEL)/6_3_eco_grt.odb
eco-clamp-instances: eco/kfd_screen_clamp_instances.txt
eco-clamp: $(ECO_LEVEL)/6_final.gds $(ECO_LEVEL)/6_final.v $(ECO_LEVEL)/6_final.spef eco/kfd_screen_clamp_instances.txt

# the ECO'd kfd_screen's views for the top, written as the partitions' own, one corner a session
ECO_VIEWS := $(foreach view,lef ss.lib ff.lib tt.lib,$(ECO_LEVEL)/kfd_screen.$(view))
$(ECO_LEVEL)/views.sum: $(ECO_LEVEL)/6_final.odb FORCE
	@scripts/stamp.sh $@ $< $(ABSTRACT_TCL) flow/kfd_screen/setup.tcl constraints/kfd_screen.func.sdc

$(ECO_VIEWS) &: $(ECO_LEVEL)/views.sum
	for corner in ss ff tt; do \
	  LEVEL=kfd_screen LEVEL_DIR=$(ECO_LEVEL) CORNER=$$corner STAGE=6_final $(TIME) $(OPENROAD) flow/common/abstract.tcl \
	    > $(ECO_LEVEL)/views.$$corner.log 2>&1 || exit 1; \
	done

# The frozen top with the ECO'd kfd_screen: the top's own layout does not change, since pins and outline stay, so
# its DEF is streamed again in build/kfd_top_eco with the ECO'd kfd_screen's layout merged in place of the frozen one.
# The streaming script takes a block's files from build/BLOCK, so the ECO's folder is named as a block, with its
# abstract under that name too.
ECO_TOP := $(BUILD)/kfd_top_eco
$(ECO_TOP)/gds.sum: $(BUILD)/kfd_top/6_final.def $(ECO_LEVEL)/6_final.gds $(ECO_LEVEL)/kfd_screen.lef \
  $(BUILD)/kfd_refine/6_final.gds $(BUILD)/kfd_refine/kfd_refine.lef FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) scripts/stream_gds.sh

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/gds.sum
	cp $(BUILD)/kfd_top/6_final.def $(ECO_TOP)/6_final.def
	ln -sfn kfd_screen.lef $(ECO_LEVEL)/kfd_screen_eco.lef
	LEVEL_DIR=$(ECO_TOP) $(TIME) scripts/stream_gds.sh kfd_top kfd_screen_eco kfd_refine > $(ECO_TOP)/gds.log 2>&1

.PHONY: eco-views eco-top
eco-views: $(ECO_VIEWS)
eco-top: $(ECO_TOP)/6_final.gds $(ECO_VIEWS)

# The hand-off of the release, in one folder with a manifest: the clamp ECO's kfd_screen (views, netlist, SPEF and
# layout from build/kfd_screen_eco), kfd_refine, the top's netlist and SPEF, the top's layout streamed again with the
# ECO'd block (build/kfd_top_eco), and the ECO files. The ECO files are not prerequisites: the script names each one
# that is missing and fails, where make would stop at the first with no rule.
HANDOFF_FILES := $(ECO_TOP)/6_final.gds $(ECO_VIEWS) $(ECO_LEVEL)/6_final.gds $(ECO_LEVEL)/6_final.v \
  $(ECO_LEVEL)/6_final.spef $(BUILD)/kfd_refine/6_final.gds $(foreach view,lef ss.lib ff.lib tt.lib,$(BUILD)/kfd_refine/kfd_refine.$(view)) \
  $(foreach level,kfd_refine kfd_top,$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef)
handoff: $(HANDOFF_FILES)
	LEVEL_DIR_kfd_screen=$(ECO_LEVEL) TOP_GDS=$(ECO_TOP)/6_final.gds scripts/handoff.sh $(BUILD) $(BUILD)/handoff
