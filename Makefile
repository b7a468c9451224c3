# Markeb-DHE build

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

# Cells kept out of mapping and repair
# The platform's own list plus DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so it reaches ORFS on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD = openroad -exit -no_init -threads $(THREADS)
# The GUI stays open on a script error, so the picture run has a time limit.
OPENROAD_GUI = env QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -threads $(THREADS)
STAGE = flow/scripts/stage.sh

SLICE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL = $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: all dhe_slice dhe clean

all: dhe_slice dhe

# Synthesis
# $(1) level, $(2) its RTL
define synth_stage
.PHONY: $(1)-synth
$(1)-synth:
	@$(STAGE) $(1) synth $(2) flow/$(1)/config.mk flow/synthesis.mk constraints/$(1).func.sdc \
	  flow/scripts/synthesize.sh $(SYNTH_INPUTS_$(1)) \
	  -- env DONT_USE_CELLS='$(DONT_USE)' flow/scripts/synthesize.sh $(1)
endef

# OpenROAD stages
# $(1) level, $(2) stage, $(3) previous stage, $(4) script, $(5) other inputs
define openroad_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	@$(STAGE) $(1) $(2) build/$(1)/$(3).stamp $(4) flow/scripts/common.tcl $(5) \
	  -- env LEVEL=$(1) DONT_USE_CELLS='$(DONT_USE)' $(OPENROAD) $(4)
endef

# A level's own stage script, else the shared one
# $(1) level, $(2) stage
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/scripts/$(2).tcl)

# Stages of each level
# $(1) level
define level_stages
$(eval $(call openroad_stage,$(1),scan,synth,flow/scripts/scan.tcl,$(LEVEL_INPUTS_$(1))))
$(eval $(call openroad_stage,$(1),floorplan,scan,flow/$(1)/floorplan.tcl))
$(eval $(call openroad_stage,$(1),macros,floorplan,flow/$(1)/macros.tcl))
$(eval $(call openroad_stage,$(1),pins,macros,flow/$(1)/pins.tcl))
$(eval $(call openroad_stage,$(1),power,pins,flow/$(1)/power.tcl))
$(eval $(call openroad_stage,$(1),global_place,power,$(call stage_script,$(1),global_place),$(STAGE_INPUTS_$(1)_global_place)))
$(eval $(call openroad_stage,$(1),stitch,global_place,$(call stage_script,$(1),stitch),$(LEVEL_INPUTS_$(1)) $(STAGE_INPUTS_$(1)_stitch)))
$(eval $(call openroad_stage,$(1),detail_place,stitch,$(call stage_script,$(1),detail_place),flow/scripts/timing.tcl constraints/$(1).func.sdc $(STAGE_INPUTS_$(1)_detail_place)))
$(eval $(call openroad_stage,$(1),report,detail_place,$(call stage_script,$(1),report),constraints/$(1).func.sdc $(STAGE_INPUTS_$(1)_report)))
$(eval $(call openroad_stage,$(1),clock_tree,detail_place,$(call stage_script,$(1),clock_tree),flow/scripts/timing.tcl constraints/$(1).func.sdc $(STAGE_INPUTS_$(1)_clock_tree)))
$(eval $(call openroad_stage,$(1),global_route,clock_tree,$(call stage_script,$(1),global_route),flow/scripts/timing.tcl flow/scripts/vt_swap.tcl constraints/$(1).func.sdc $(STAGE_INPUTS_$(1)_global_route)))
$(eval $(call openroad_stage,$(1),detail_route,global_route,$(call stage_script,$(1),detail_route)))
$(eval $(call openroad_stage,$(1),eco,detail_route,$(call stage_script,$(1),eco),flow/scripts/timing.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_hold.tcl constraints/$(1).func.sdc))
$(eval $(call openroad_stage,$(1),finish,eco,$(call stage_script,$(1),finish),flow/scripts/timing.tcl flow/scripts/stream.py constraints/$(1).func.sdc $(STAGE_INPUTS_$(1)_finish)))

.PHONY: $(1)-image
$(1)-image: $(1)-detail_place
	@$(STAGE) $(1) image build/$(1)/detail_place.stamp flow/scripts/image.tcl flow/scripts/common.tcl \
	  -- env LEVEL=$(1) $(OPENROAD_GUI) flow/scripts/image.tcl

.PHONY: $(1)-image_routed
$(1)-image_routed: $(1)-finish
	@$(STAGE) $(1) image_routed build/$(1)/finish.stamp flow/scripts/image.tcl flow/scripts/common.tcl \
	  -- env LEVEL=$(1) IMAGE_STAGE=routed $(OPENROAD_GUI) flow/scripts/image.tcl
endef

# The top drops the slice's parameters in synthesis.
SYNTH_INPUTS_dhe = flow/dhe/canonicalize.tcl

# The top reads the routed slice's abstract and slow model from its scan stage
# on, and the fast model from its clock tree on.
LEVEL_INPUTS_dhe = build/dhe_slice/views/dhe_slice.lef build/dhe_slice/views/dhe_slice_slow.lib

# The slice's global placement adds the spare group.
STAGE_INPUTS_dhe_slice_global_place = flow/scripts/spares.tcl

# The top's placement, its tie cells and report build on the shared scripts.
STAGE_INPUTS_dhe_global_place = constraints/dhe.func.sdc flow/scripts/ties.tcl flow/dhe/common.tcl
STAGE_INPUTS_dhe_stitch = flow/scripts/stitch.tcl flow/dhe/common.tcl
STAGE_INPUTS_dhe_detail_place = flow/scripts/detail_place.tcl flow/dhe/common.tcl
STAGE_INPUTS_dhe_report = flow/scripts/report.tcl

# The top's clock tree and route read the slice's fast model and its bands.
STAGE_INPUTS_dhe_clock_tree = flow/dhe/common.tcl build/dhe_slice/views/dhe_slice_fast.lib
STAGE_INPUTS_dhe_global_route = flow/dhe/common.tcl flow/dhe/hold.tcl flow/dhe/overflow.tcl constraints/dhe.func.sdc build/dhe_slice/views/dhe_slice_fast.lib build/dhe_slice/dhe_slice_bands.txt

# The top's global route keeps off the slice's M6 outside the bands that the
# slice's abstract stage lists.
dhe-global_route: dhe_slice-abstract

# The top's GDS places the routed slice's abstract and merges its layout.
STAGE_INPUTS_dhe_finish = build/dhe_slice/views/dhe_slice.lef build/dhe_slice/final/final.gds

$(eval $(call synth_stage,dhe_slice,$(SLICE_RTL)))
$(eval $(call level_stages,dhe_slice))
$(eval $(call openroad_stage,dhe_slice,abstract,detail_place,flow/dhe_slice/abstract.tcl,constraints/dhe_slice.func.sdc flow/dhe_slice/timing_model.tcl))
$(eval $(call openroad_stage,dhe_slice,abstract_fast,abstract,flow/dhe_slice/abstract_fast.tcl,constraints/dhe_slice.func.sdc flow/dhe_slice/timing_model.tcl))

# Views of the routed slice for the top
# Each timing view is written in a session of its own, since with several
# corners loaded every view gets the slow corner's clock-to-output.
.PHONY: dhe_slice-views
dhe_slice-views: dhe_slice-finish
	@$(STAGE) dhe_slice views build/dhe_slice/finish.stamp flow/dhe_slice/views.tcl flow/scripts/common.tcl \
	  flow/scripts/timing.tcl constraints/dhe_slice.func.sdc \
	  -- sh -c 'for view in abstract slow fast typical; do env LEVEL=dhe_slice VIEW=$$view $(OPENROAD) flow/dhe_slice/views.tcl || exit 1; done'

$(eval $(call synth_stage,dhe,$(TOP_RTL)))
$(eval $(call level_stages,dhe))
$(eval $(call openroad_stage,dhe,report_shift,detail_place,flow/dhe/report_shift.tcl,constraints/dhe.shift.sdc))
dhe-scan: dhe_slice-views

# The bump map in signoff/ follows the top's M9 straps.
$(eval $(call openroad_stage,dhe,bumps,power,flow/dhe/bumps.tcl))

# Views of the routed top
# Each timing view has a session of its own, as the slice's do, and times the
# slices by the routed slice's model of its corner.
TOP_VIEWS = for view in abstract slow fast typical; do \
  env LEVEL=dhe VIEW=$$view $(OPENROAD) flow/dhe/views.tcl || exit 1; done
TOP_VIEW_INPUTS = flow/dhe/views.tcl flow/scripts/common.tcl flow/scripts/timing.tcl constraints/dhe.func.sdc

.PHONY: dhe-views
dhe-views: dhe-finish dhe_slice-views
	@$(STAGE) dhe views build/dhe/finish.stamp build/dhe_slice/views.stamp $(TOP_VIEW_INPUTS) \
	  -- sh -c '$(TOP_VIEWS)'

dhe_slice: dhe_slice-report dhe_slice-image dhe_slice-abstract dhe_slice-abstract_fast dhe_slice-views
dhe: dhe-report dhe-report_shift dhe-image

# ECO revisions
# Each revision is the frozen RTL and testbench with its patch from eco/
# applied, in build/REVISION/tree.
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv)) tb/dhe_tb.sv

define eco_tree
.PHONY: $(1)-tree
$(1)-tree:
	@$(STAGE) $(1) tree eco/$(1).patch $(ECO_SOURCES) flow/scripts/eco_tree.sh \
	  -- flow/scripts/eco_tree.sh $(1)
endef

$(foreach revision,eco1 eco2,$(eval $(call eco_tree,$(revision))))

# Functional ECOs on the routed base
# Each revision synthesizes its patched tree, takes the changed registers'
# cones into the base level's final database, routes them, and runs the base
# finish and views in a project root of its own (flow/eco/root.sh).
ECO_LEFS_dhe = --lef build/dhe_slice/views/dhe_slice.lef

# $(1) revision, $(2) level
define eco_level
.PHONY: $(1)-$(2)-synth
$(1)-$(2)-synth: $(1)-tree
	@$(STAGE) $(1)/$(2) synth build/$(1)/tree.stamp flow/eco/$(2).mk flow/$(2)/config.mk \
	  flow/synthesis.mk flow/eco/synthesize.sh $(SYNTH_INPUTS_$(2)) \
	  -- env DONT_USE_CELLS='$(DONT_USE)' flow/eco/synthesize.sh $(1) $(2)

.PHONY: $(1)-$(2)-patch
$(1)-$(2)-patch: $(1)-$(2)-synth $(2)-finish
	@$(STAGE) $(1)/$(2) patch build/$(1)/$(2)/synth.stamp build/$(2)/finish.stamp flow/eco/patch.py \
	  -- /usr/bin/python3 flow/eco/patch.py build/$(2)/1_synth.v build/$(1)/$(2)/1_synth.v $(2) \
	  build/$(1)/$(2)/eco_edits.txt --existing build/$(2)/final/final.v $(ECO_LEFS_$(2))

.PHONY: $(1)-$(2)-eco
$(1)-$(2)-eco: $(1)-$(2)-patch
	@$(STAGE) $(1)/$(2) eco build/$(1)/$(2)/patch.stamp flow/eco/apply.tcl flow/scripts/common.tcl \
	  flow/scripts/timing.tcl constraints/$(2).func.sdc \
	  -- env LEVEL=$(2) REVISION=$(1) ECO_PREFIX=$(1) DONT_USE_CELLS='$(DONT_USE)' $(OPENROAD) flow/eco/apply.tcl

.PHONY: $(1)-$(2)-route
$(1)-$(2)-route: $(1)-$(2)-eco
	@$(STAGE) $(1)/$(2) route build/$(1)/$(2)/eco.stamp $(ECO_ROUTE_$(1)_$(2))

# The base's timing ECO swaps threshold voltages on the revision's route, whose
# wires differ from the base's.
.PHONY: $(1)-$(2)-swap
$(1)-$(2)-swap: $(1)-$(2)-$(ECO_ROUTED_$(1)_$(2))
	@$(STAGE) $(1)/$(2) swap build/$(1)/$(2)/$(ECO_ROUTED_$(1)_$(2)).stamp flow/eco/root.sh flow/scripts/eco.tcl \
	  flow/scripts/eco_swap.tcl flow/scripts/eco_hold.tcl flow/scripts/common.tcl flow/scripts/timing.tcl constraints/$(2).func.sdc \
	  -- flow/eco/root.sh $(1) $(2) env LEVEL=$(2) DONT_USE_CELLS='$(DONT_USE)' $(OPENROAD) flow/scripts/eco.tcl

.PHONY: $(1)-$(2)-finish
$(1)-$(2)-finish: $(1)-$(2)-swap
	@$(STAGE) $(1)/$(2) finish build/$(1)/$(2)/swap.stamp flow/eco/root.sh flow/scripts/finish.tcl \
	  flow/scripts/common.tcl flow/scripts/timing.tcl flow/scripts/stream.py constraints/$(2).func.sdc \
	  -- flow/eco/root.sh $(1) $(2) env LEVEL=$(2) $(OPENROAD) flow/scripts/finish.tcl
endef

# Routes of the revisions
# ECO 1's slice and ECO 2's top are routed again in full (flow/eco/route.tcl
# says why), ECO 2's top with the base global route stage's settings and its
# stop on overflow off the spine (flow/eco/top_reroute.tcl). ECO 1's slice
# route is then repaired in place
# (flow/scripts/route_repair.tcl): R38's route of it left a short of a net to
# VDD at the WT1 macro's pins, which lvs failed on.
REPAIR_INPUTS = flow/scripts/route_repair.sh flow/scripts/route_repair.tcl flow/scripts/common.tcl
REPAIR = flow/scripts/route_repair.sh
ECO_ROUTE_eco1_dhe_slice = flow/eco/route.tcl flow/eco/route.sh \
  flow/scripts/common.tcl \
  -- flow/eco/route.sh eco1 dhe_slice env LEVEL=dhe_slice REVISION=eco1 $(OPENROAD) flow/eco/route.tcl
ECO_ROUTED_eco1_dhe_slice = route_repair
ECO_ROUTE_eco2_dhe = flow/eco/top_reroute.tcl flow/eco/route.sh \
  flow/scripts/common.tcl flow/dhe/overflow.tcl \
  -- flow/eco/route.sh eco2 dhe env LEVEL=dhe REVISION=eco2 $(OPENROAD) flow/eco/top_reroute.tcl
ECO_ROUTED_eco2_dhe = route

$(eval $(call eco_level,eco1,dhe_slice))
$(eval $(call eco_level,eco2,dhe))

.PHONY: eco1-dhe_slice-route_repair
eco1-dhe_slice-route_repair: eco1-dhe_slice-route
	@$(STAGE) eco1/dhe_slice route_repair build/eco1/dhe_slice/route.stamp $(REPAIR_INPUTS) \
	  -- $(REPAIR) build/eco1/dhe_slice build/eco1/dhe_slice/11_detail_route.odb \
	  build/eco1/dhe_slice/reports/eco_drc.rpt env LEVEL=dhe_slice $(OPENROAD) flow/scripts/route_repair.tcl

# ECO 1's slice views
.PHONY: eco1-dhe_slice-views
eco1-dhe_slice-views: eco1-dhe_slice-finish
	@$(STAGE) eco1/dhe_slice views build/eco1/dhe_slice/finish.stamp flow/eco/root.sh flow/dhe_slice/views.tcl \
	  flow/scripts/common.tcl flow/scripts/timing.tcl constraints/dhe_slice.func.sdc \
	  -- flow/eco/root.sh eco1 dhe_slice sh -c 'for view in abstract slow fast typical; do \
	  env LEVEL=dhe_slice VIEW=$$view $(OPENROAD) flow/dhe_slice/views.tcl || exit 1; done'

# The base top is routed again on the ECO 1 slice's abstract, whose wires
# near the pin edges moved (R34: three shorts in lvs with the base routes),
# and its timing ECO swaps threshold voltages on that route. ECO 1's finish
# read a link to the base's database before, which the swap must not write
# through.
.PHONY: eco1-dhe-abstract
eco1-dhe-abstract: eco1-dhe_slice-views dhe-eco
	@$(STAGE) eco1/dhe abstract build/eco1/dhe_slice/views.stamp build/dhe/eco.stamp flow/eco/slice_abstract.tcl \
	  flow/scripts/common.tcl \
	  -- env LEVEL=dhe REVISION=eco1 $(OPENROAD) flow/eco/slice_abstract.tcl

# ECO 1's top keeps the base top's wires, which the router takes as its start
# on the ECO 1 slice's abstract (flow/eco/top_route.tcl). R36's full route of
# this top moved the wires that the base's hold repair was fitted to (hold
# -28.3 ps at FF), and R38's was stopped unfinished after 88 minutes. The
# route repair stage's wrapper clears the net of a pin without access.
.PHONY: eco1-dhe-route
eco1-dhe-route: eco1-dhe-abstract
	@$(STAGE) eco1/dhe route build/eco1/dhe/abstract.stamp flow/eco/top_route.tcl flow/eco/top_route_pins.txt $(REPAIR_INPUTS) \
	  -- $(REPAIR) build/eco1/dhe build/eco1/dhe/eco_global_route.odb none \
	  env LEVEL=dhe $(OPENROAD) flow/eco/top_route.tcl

.PHONY: eco1-dhe-swap
eco1-dhe-swap: eco1-dhe-route
	@if [ -L build/eco1/dhe/12_eco.odb ]; then rm build/eco1/dhe/12_eco.odb; fi
	@$(STAGE) eco1/dhe swap build/eco1/dhe/route.stamp flow/eco/root.sh flow/scripts/eco.tcl \
	  flow/scripts/eco_swap.tcl flow/scripts/eco_hold.tcl flow/scripts/common.tcl flow/scripts/timing.tcl constraints/dhe.func.sdc \
	  -- flow/eco/root.sh eco1 dhe env LEVEL=dhe DONT_USE_CELLS='$(DONT_USE)' $(OPENROAD) flow/scripts/eco.tcl

.PHONY: eco1-dhe-finish
eco1-dhe-finish: eco1-dhe-swap
	@$(STAGE) eco1/dhe finish build/eco1/dhe/swap.stamp flow/eco/root.sh \
	  flow/scripts/finish.tcl flow/scripts/common.tcl flow/scripts/timing.tcl flow/scripts/stream.py \
	  constraints/dhe.func.sdc \
	  -- flow/eco/root.sh eco1 dhe env LEVEL=dhe $(OPENROAD) flow/scripts/finish.tcl

# Pictures of the revisions' routed tops
define eco_image
.PHONY: $(1)-dhe-image_routed
$(1)-dhe-image_routed: $(1)-dhe-finish
	@$$(STAGE) $(1)/dhe image_routed build/$(1)/dhe/finish.stamp flow/scripts/image.tcl flow/scripts/common.tcl \
	  flow/eco/root.sh -- flow/eco/root.sh $(1) dhe env LEVEL=dhe IMAGE_STAGE=routed $$(OPENROAD_GUI) flow/scripts/image.tcl
endef
$(foreach revision,eco1 eco2,$(eval $(call eco_image,$(revision))))

# Top views of each revision
# ECO 2's top is written from its own database on the base slice's models.
# ECO 1's top is the base top routed again on the ECO 1 slice's abstract, and
# its views are written on the ECO 1 slice's models.
.PHONY: eco2-dhe-views
eco2-dhe-views: eco2-dhe-finish dhe_slice-views
	@$(STAGE) eco2/dhe views build/eco2/dhe/finish.stamp build/dhe_slice/views.stamp flow/eco/root.sh \
	  $(TOP_VIEW_INPUTS) \
	  -- flow/eco/root.sh eco2 dhe sh -c '$(TOP_VIEWS)'

.PHONY: eco1-dhe-views
eco1-dhe-views: eco1-dhe-finish
	@$(STAGE) eco1/dhe views build/eco1/dhe/finish.stamp build/eco1/dhe_slice/views.stamp flow/eco/root.sh \
	  $(TOP_VIEW_INPUTS) \
	  -- flow/eco/root.sh eco1 dhe sh -c '$(TOP_VIEWS)'

# Hand-off of each revision
# Each revision's views of both levels are copied to build/handoff/REVISION,
# each level with a manifest of sizes, digests and the stage and commit of
# every file. ECO 2's slice is the base slice.
.PHONY: handoff handoff-base handoff-eco1 handoff-eco2
handoff: handoff-cases handoff-base handoff-eco1 handoff-eco2

handoff-base: dhe_slice-views dhe-views
	flow/scripts/handoff.sh base

handoff-eco1: eco1-dhe_slice-views eco1-dhe-views
	flow/scripts/handoff.sh eco1

handoff-eco2: dhe_slice-views eco2-dhe-views
	flow/scripts/handoff.sh eco2

# Hand-off cases
# Each bad input lacks one view or holds an empty one, so the hand-off must
# fail on that view alone.
.PHONY: handoff-cases
handoff-cases:
	@mkdir -p build/handoff/cases
	@status=0; \
	for case in missing_liberty:eco2:dhe_fast.lib empty_gds:base:dhe_slice.gds; do \
	  name=$${case%%:*}; revision=$$(echo $$case | cut -d : -f 2); view=$${case##*:}; \
	  echo "handoff-cases: $$name, which must fail on $$view"; \
	  log=build/handoff/cases/$$name.log; \
	  { flow/scripts/handoff.sh $$revision tests/cases/handoff/$$name build/handoff/cases/$$name; \
	    echo "handoff-cases: status $$?"; } 2>&1 | tee $$log; \
	  if grep -q "^FAIL handoff $$revision: 1 of 21 expected views missing or empty$$" $$log && \
	      [ "$$(grep -c -E '^handoff: (missing|empty) ' $$log)" = 1 ] && \
	      grep -q -E "^handoff: (missing|empty) [a-z_]+ $$view, " $$log && \
	      ! grep -q '^handoff-cases: status 0$$' $$log && [ ! -e build/handoff/cases/$$name ]; then \
	    echo "handoff-cases: $$name was caught"; \
	  else \
	    echo "handoff-cases: FAIL $$name was not caught"; status=1; \
	  fi; \
	done; \
	exit $$status

# ECO limits of each revision's changed level against its base
.PHONY: eco1-limits eco2-limits
eco1-limits: eco1-dhe_slice-finish
	checks/eco_limits.sh build/dhe_slice/final/final.odb build/eco1/dhe_slice/final/final.odb \
	  build/eco1/dhe_slice/reports/eco_limits.rpt
eco2-limits: eco2-dhe-finish
	checks/eco_limits.sh build/dhe/final/final.odb build/eco2/dhe/final/final.odb \
	  build/eco2/dhe/reports/eco_limits.rpt

# ECO 1 cases
# The window cases must pass on the patched RTL and fail on the base RTL. The
# unchanged case passes on both, so the check must fail on it at the base run.
.PHONY: eco1-cases
eco1-cases: eco1-tree
	checks/eco_cases.sh eco1 eco1_window
	@echo "eco1-cases: the case check on its bad input, which must fail"
	@{ checks/eco_cases.sh eco1 eco1_window/unchanged; echo "eco1-cases: status $$?"; } 2>&1 | \
	  tee build/eco1/cases_bad_input.log
	@if grep -q '^eco_cases: eco1_window/unchanged does not fail on the base RTL' build/eco1/cases_bad_input.log && \
	    grep -q '^FAIL eco_cases' build/eco1/cases_bad_input.log && \
	    ! grep -q '^eco1-cases: status 0$$' build/eco1/cases_bad_input.log; then \
	  echo "eco1-cases: the bad input was caught"; \
	else \
	  echo "eco1-cases: FAIL the bad input was not caught"; exit 1; \
	fi

clean:
	rm -rf build/dhe_slice build/dhe build/handoff

# ECO 2 cases
# Each of the revision's runs, directed and regenerated, must pass on the patched
# RTL and fail on the base RTL. The base workload passes on the base RTL, so the
# check must fail on it.
.PHONY: eco2-cases
eco2-cases: eco2-tree
	checks/eco_cases.sh eco2 eco2_round/ties eco2_round/saturation eco2_round/workload \
	  eco2_round/stalls eco2_round/resets eco2_round/reset_sets eco2_round/short_odd \
	  eco2_round/short_even eco2_round/header_tile eco2_round/abort_issue
	@echo "eco2-cases: the case check on its bad input, which must fail"
	@{ checks/eco_cases.sh eco2 workload; echo "eco2-cases: status $$?"; } 2>&1 | \
	  tee build/eco2/cases_bad_input.log
	@if grep -q '^eco_cases: workload does not fail on the base RTL' build/eco2/cases_bad_input.log && \
	    grep -q '^FAIL eco_cases' build/eco2/cases_bad_input.log && \
	    ! grep -q '^eco2-cases: status 0$$' build/eco2/cases_bad_input.log; then \
	  echo "eco2-cases: the bad input was caught"; \
	else \
	  echo "eco2-cases: FAIL the bad input was not caught"; exit 1; \
	fi

# Whole sign-off
# The base and both revisions are rebuilt to GDS from the committed files and
# judged at both levels by the sign-off command and the project's own checks.
# ECO 2 leaves the slice as the base's, so the base slice's run serves it.
# Each level's sign-off follows its own build, in one make run with -k: a
# level whose build fails is not signed off, and neither is one that builds on
# it, while every other level is built and signed off. The target fails if any
# build or run did.
SIGNOFF_LEVELS = dhe_slice dhe eco1_dhe_slice eco1_dhe eco2_dhe
.PHONY: signoff signoff-base signoff-eco1 signoff-eco2 $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) || status=1; \
	checks/run.sh || status=1; \
	exit $$status

# One level's sign-off run on its build
# $(1) level, as signoff/LEVEL.toml names it
signoff_run = signoff run signoff/$(1).toml -j $(THREADS) --out build/signoff/$(1)

signoff-level-dhe_slice: dhe_slice-views
	$(call signoff_run,dhe_slice)
signoff-level-dhe: dhe-finish
	$(call signoff_run,dhe)
signoff-level-eco1_dhe_slice: eco1-dhe_slice-views
	$(call signoff_run,eco1_dhe_slice)
signoff-level-eco1_dhe: eco1-dhe-finish
	$(call signoff_run,eco1_dhe)
signoff-level-eco2_dhe: eco2-dhe-finish
	$(call signoff_run,eco2_dhe)

# The sign-off runs of one revision on its built databases, without building
signoff-base:
	@status=0; \
	$(call signoff_run,dhe_slice) || status=1; \
	$(call signoff_run,dhe) || status=1; \
	exit $$status

signoff-eco1:
	@status=0; \
	$(call signoff_run,eco1_dhe_slice) || status=1; \
	$(call signoff_run,eco1_dhe) || status=1; \
	exit $$status

signoff-eco2:
	$(call signoff_run,eco2_dhe)

# Integration checks, as CI runs them
.PHONY: ci
ci:
	checks/ci.sh

# Project checks beside sign-off
# Each check runs on the latest build product it needs, and one that lacks its input is listed.
.PHONY: checks
checks:
	checks/run.sh
