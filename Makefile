# Adour-PCX build

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 12
SDC := constraints/adour_pcx.sdc

# Variant settings
# The base variant is release 1.0. The compact variant is the same netlist in
# a smaller outline; its settings file includes the base one and sets the
# outline. Each variant has its own feed points, sign-off configuration and
# floorplan targets (utilization and hold allowance in percent of the core).
# The bump phase gives the strap of the first VDD bump column and the height
# of the first VDD bump row (scripts/power_sources.tcl).
ifeq ($(FLOW_VARIANT),compact)
CONFIG := flow/config_compact.mk
CONFIG_FILES := flow/config.mk flow/config_compact.mk
SIGNOFF_CONFIG := signoff/adour_pcx_compact.toml
POWER_SOURCES := signoff/adour_pcx_compact.power.toml
UTILIZATION := 65
HOLD_ALLOWANCE := 2.9
BUMP_STRAP := 2
BUMP_ROW := 11.91
VIEWS := build/views_compact
else
CONFIG := flow/config.mk
CONFIG_FILES := flow/config.mk
SIGNOFF_CONFIG := signoff/adour_pcx.toml
POWER_SOURCES := signoff/adour_pcx_base.power.toml
UTILIZATION := 53
HOLD_ALLOWANCE := 2.4
BUMP_STRAP := 4
BUMP_ROW := 25.88
VIEWS := build/views
endif
FLOOR_TARGETS := UTILIZATION=$(UTILIZATION) HOLD_ALLOWANCE=$(HOLD_ALLOWANCE)
WORK_HOME := $(CURDIR)/build/flow

# Release 1.4 layout
# LAYOUT=r14 lays out ECO 2's patched copy (both patches) from synthesis, in
# FLOW_VARIANT's outline and with its settings, in folders of its own. Its
# constraints add ECO 2's exit latch cuts to the release's.
ifeq ($(LAYOUT),r14)
LAYOUT_VARIANT := r14_$(FLOW_VARIANT)
SDC := constraints/r14.sdc
LAYOUT_RTL := $(patsubst rtl/%,$(CURDIR)/build/eco2/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
LAYOUT_SOURCES := $(WORK_HOME)/stamps/eco2/eco2_source.done constraints/adour_pcx.sdc constraints/eco2_exit_latch.sdc
else
LAYOUT_VARIANT := $(FLOW_VARIANT)
LAYOUT_SOURCES := $(sort $(wildcard rtl/*.sv))
endif
RESULTS := $(WORK_HOME)/results/asap7/adour_pcx/$(LAYOUT_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/adour_pcx/$(LAYOUT_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(LAYOUT_VARIANT)
OPENROAD := openroad -exit -no_init
SHELL := /bin/bash

# The platform overwrites DONT_USE_CELLS in its own settings, so the list is
# given on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  SDC_FILE=$(CURDIR)/$(SDC) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(WINDOW),WINDOW=$(WINDOW)) $(if $(LAYOUT_RTL),VERILOG_FILES="$(LAYOUT_RTL)")

# Settings that change every stage's result
SETTINGS := $(FLOW_VARIANT) $(WINDOW) $(DONT_USE) $(NUM_CORES)
ifeq ($(LAYOUT),r14)
SETTINGS := r14 $(SETTINGS)
endif

# Stages, their inputs, main output and flow steps
synth_inputs := $(LAYOUT_SOURCES) $(CONFIG_FILES) $(SDC)
synth_output := $(RESULTS)/1_synth.odb
synth_steps := do-yosys-canonicalize do-yosys do-1_synth

floorplan_inputs := $(STAMPS)/synth.done flow/floorplan_pre.tcl flow/floorplan_post.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/clock_switch.tcl \
  flow/tapcell.tcl flow/pdn.tcl
floorplan_output := $(RESULTS)/2_floorplan.odb
floorplan_steps := do-floorplan

globalplace_inputs := $(STAMPS)/floorplan.done flow/place_pre.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/wire_rc.tcl \
  flow/connect_supplies.tcl
globalplace_output := $(RESULTS)/3_3_place_gp.odb
globalplace_steps := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place_inputs := $(STAMPS)/globalplace.done
place_output := $(RESULTS)/3_place.odb
place_steps := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts_inputs := $(STAMPS)/place.done flow/cts_pre.tcl flow/cts_post.tcl
cts_output := $(RESULTS)/4_cts.odb
cts_steps := do-cts

# The compact variant saves its global route as a stage of its own, so that
# congestion and timing are read there before detailed routing starts.
ifeq ($(FLOW_VARIANT),compact)
grt_inputs := $(STAMPS)/cts.done
grt_output := $(RESULTS)/5_1_grt.odb
grt_steps := do-5_1_grt

route_inputs := $(STAMPS)/grt.done
route_output := $(RESULTS)/5_route.odb
route_steps := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
else
route_inputs := $(STAMPS)/cts.done
route_output := $(RESULTS)/5_route.odb
route_steps := do-route
endif

# The sign-off ECO is a stage of the chain: it reads the routed database and
# its extracted parasitics, repairs with them (flow/eco_signoff.tcl), and
# writes the filled database from which the final report and GDS are written.
# The extraction is a stage of its own, because it rewrites the wires of the
# session that runs it (flow/eco_extract.tcl).
extract_inputs := $(STAMPS)/route.done flow/eco_extract.tcl
extract_output := $(RESULTS)/5_route.spef
extract_env := ECO_ODB=$(RESULTS)/5_route.odb ECO_SPEF=$(RESULTS)/5_route.spef
extract_steps := run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract

eco_inputs := $(STAMPS)/extract.done flow/eco_signoff.tcl flow/pdn.tcl
eco_output := $(RESULTS)/6_1_fill.odb
eco_env := ECO_ODB=$(RESULTS)/5_route.odb ECO_SPEF=$(RESULTS)/5_route.spef
eco_steps := run RUN_SCRIPT=$(CURDIR)/flow/eco_signoff.tcl RUN_LOG_NAME_STEM=eco_signoff
# Release 1.4 runs each of the sign-off ECO's detailed routes in a session of
# its own, with the double-spaced clock nets' wires held
# (flow/r14_eco_signoff.tcl runs flow/eco_signoff.tcl so).
ifeq ($(LAYOUT),r14)
eco_inputs += flow/r14_eco_signoff.tcl flow/r14_route_session.tcl flow/eco1_route.tcl
eco_steps := run RUN_SCRIPT=$(CURDIR)/flow/r14_eco_signoff.tcl RUN_LOG_NAME_STEM=eco_signoff
endif

# The chain's own check of the ECO's result: slew and capacitance with the
# filled database's extracted wires (flow/eco_check.tcl). It stops the chain
# on any violation.
ecocheck_inputs := $(STAMPS)/eco.done flow/eco_check.tcl
ecocheck_output := $(RESULTS)/6_1_fill.spef
ecocheck_env := ECO_ODB=$(RESULTS)/6_1_fill.odb ECO_SPEF=$(RESULTS)/6_1_fill.spef
ecocheck_steps := run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=eco_check

gds_inputs := $(STAMPS)/ecocheck.done
gds_output := $(RESULTS)/6_final.gds
gds_steps := do-6_final.sdc do-6_report do-gds

STAGES := synth floorplan globalplace place cts $(if $(grt_steps),grt) route extract eco ecocheck gds

# Run a stage when the content of its inputs changes
# Each stage's hash stamp is rewritten only when its inputs' content changes,
# and the stage depends on the stamp alone, because a fresh checkout gives
# every file a new date. The hash runs under make -n too, so that a dry run
# lists only the stages whose inputs changed.
define stage
$$(STAMPS)/$(1).hash: FORCE $$(filter $$(STAMPS)/%.done,$$($(1)_inputs))
	+@scripts/stage_hash.sh $$@ $$($(1)_output) "$$(SETTINGS)" $$($(1)_inputs)

$$(STAMPS)/$(1).done: $$(STAMPS)/$(1).hash
	@echo "stage $(1): running"
	$$($(1)_env) $$(ORFS) $$($(1)_steps)
	@scripts/stage_hash.sh $$(STAMPS)/$(1).hash $$($(1)_output) "$$(SETTINGS)" $$($(1)_inputs)
	cp $$(STAMPS)/$(1).hash $$@
endef
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

# Print every stage's input hash without running one
.PHONY: stage-hashes
stage-hashes:
	@{ $(foreach name,$(STAGES),printf '%s\n' '$(name) $(STAMPS) $(SETTINGS)|$($(name)_inputs)';) } | scripts/stage_hashes.sh

.PHONY: synth floorplan place cts grt route extract eco ecocheck gds
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(if $(grt_steps),$(STAMPS)/grt.done,$(STAMPS)/cts.done)
route: $(STAMPS)/route.done
extract: $(STAMPS)/extract.done
eco: $(STAMPS)/eco.done
ecocheck: $(STAMPS)/ecocheck.done
gds: $(STAMPS)/gds.done

# Flow checks for CI, through global placement
# Shift mode is left to the early sign-off run, because OpenSTA passes no
# clock through a clock gate whose enable is held at 1, so every register
# would read as unconstrained there.
CHECK_MODES := flow fast slow

.PHONY: ci-flow
ci-flow: $(STAMPS)/globalplace.done
	@echo "ci-flow: constraints, macros and supplies in modes $(CHECK_MODES)"
	@mkdir -p $(REPORTS); pids=""; \
	for mode in $(CHECK_MODES); do \
	  ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(SDC) MODE=$$mode STAGE=global $(OPENROAD) scripts/check_placed.tcl \
	    > $(REPORTS)/check_placed_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(CHECK_MODES); do \
	  echo "mode $$mode"; grep -h "^check_placed:" $(REPORTS)/check_placed_$$mode.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci-flow: FAIL"; exit 1; fi
	ODB=$(RESULTS)/3_3_place_gp.odb CONFIG=$(CONFIG) $(FLOOR_TARGETS) STAGE=global $(OPENROAD) scripts/check_floorplan.tcl
	@echo "ci-flow: PASS"

# Floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb CONFIG=$(CONFIG) $(FLOOR_TARGETS) $(OPENROAD) scripts/check_floorplan.tcl

# Own figures
.PHONY: utilization slvt-share insertion timing outline
utilization: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/utilization.tcl

slvt-share: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/slvt_share.tcl

# Each mode and corner in a session of its own, as sign-off times them
insertion: $(STAMPS)/cts.done
	failed=0; for mode in fast slow; do for corner in slow fast; do \
	  CORNERS=$$corner ODB=$(RESULTS)/4_1_tree.odb SDC=$(SDC) MODE=$$mode $(OPENROAD) scripts/clock_insertion.tcl || failed=1; \
	done; done; exit $$failed

timing: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb SDC=$(SDC) MODE=fast $(OPENROAD) scripts/report_timing.tcl
	ODB=$(RESULTS)/3_place.odb SDC=$(SDC) MODE=slow $(OPENROAD) scripts/report_timing.tcl

outline: $(STAMPS)/synth.done
	NETLIST=$(RESULTS)/1_2_yosys.v UTILIZATION=$(UTILIZATION) $(OPENROAD) scripts/outline.tcl

# Feed points of the variant, from its floorplan's M9 straps
.PHONY: power-sources
power-sources: $(STAMPS)/floorplan.done
	ODB=$(RESULTS)/2_floorplan.odb OUT=$(POWER_SOURCES) BUMP_STRAP=$(BUMP_STRAP) BUMP_ROW=$(BUMP_ROW) \
	  $(OPENROAD) scripts/power_sources.tcl

# Layout and global-route congestion pictures of the clock tree database
.PHONY: pictures final-pictures
pictures: $(STAMPS)/cts.done
	ODB=$(RESULTS)/4_cts.odb OUT=runs/$(FLOW_VARIANT) ROUTE=1 HEATMAP=$(REPORTS)/congestion_tree.csv \
	  xvfb-run -a $(OPENROAD) scripts/layout_images.tcl

final-pictures: $(FINAL_DEP)
	mkdir -p build/pictures
	ODB=$(FINAL_ODB) OUT=build/pictures/final ROUTED=1 WIDTH=1000 xvfb-run -a $(OPENROAD) scripts/layout_images.tcl

.PHONY: FORCE
FORCE:

# Model checks of the ordering rule, outside CI
.PHONY: model
model:
	model/run.sh

# Continuous integration
# The sign-off groups that need only the sources, the lock, design and bench
# checks of ECO 1's and ECO 2's patched copies, the flow through global placement with its
# checks, and the early sign-off run on that database.
.PHONY: ci ci-function ci-eco1 ci-eco2 ci-early
# The compact variant's flow and early run go side by side with the base
# variant's checks, and its output is shown when it ends.
ci:
	@mkdir -p build/ci; \
	$(MAKE) --no-print-directory ci-flow ci-early FLOW_VARIANT=compact > build/ci/compact.log 2>&1 & compact=$$!; \
	failed=""; \
	$(MAKE) --no-print-directory ci-function ci-eco1 ci-eco2 ci-flow ci-early FLOW_VARIANT=base || failed="$$failed base"; \
	wait $$compact || failed="$$failed compact"; \
	echo "ci: compact variant"; grep -E "^(stage |check_placed:|check_floorplan:|ci-flow:|SIGNOFF|(PASS|FAIL|N/A) )" build/ci/compact.log; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi; \
	echo "ci: PASS"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# ECO 1's patched copy: the lock, design and bench checks
ci-eco1: eco1-source
	signoff run signoff/adour_pcx_eco1.toml --only lock,design,bench --out build/ci/eco1

# ECO 2's patched copy: the lock, design and bench checks
ci-eco2: eco2-source
	signoff run signoff/adour_pcx_r14.toml --only lock,design,bench --out build/ci/eco2

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early_$(FLOW_VARIANT)

# Own simulations: four-state reset and gate-level clock switch runs
.PHONY: reset-x switch-sim
reset-x: $(STAMPS)/synth.done
	tests/reset_x/run.sh $(RESULTS)/1_2_yosys.v

switch-sim: $(STAMPS)/synth.done
	failed=0; for case in switch resets reset_switch; do \
	  CASE=$$case tests/switch/run.sh $(RESULTS)/1_2_yosys.v || failed=1; \
	done; exit $$failed

# Scan shift run through every chain of the placed design
.PHONY: scan-sim
scan-sim: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb OUT=build/scan/placed.v $(OPENROAD) scripts/write_netlist.tcl
	CHAIN_REPORT=$(REPORTS)/scan_chains.txt tests/scan/run.sh build/scan/placed.v

# ECO 1: busy times below four act as four
# Release 1.2 is a functional ECO on each released final database. The RTL,
# model and testbench change by one patch, applied to a copy under build/,
# and the copy is synthesized with the release's script and settings. The
# layout patch (flow/eco1.tcl) then edits the released final database of
# FLOW_VARIANT without touching its stages. Give ECO=eco1 to make signoff,
# views and the own checks to judge the ECO's database in place of the
# release's.
ECO_SRC := build/eco1/src
ECO_SYNTH_DIR := $(WORK_HOME)/results/asap7/adour_pcx/eco1
ECO_VARIANT := eco1_$(FLOW_VARIANT)
ECO_RESULTS := $(WORK_HOME)/results/asap7/adour_pcx/$(ECO_VARIANT)
ECO_REPORTS := $(WORK_HOME)/reports/asap7/adour_pcx/$(ECO_VARIANT)
ECO_STAMPS := $(WORK_HOME)/stamps/$(ECO_VARIANT)
# The layout patch's detailed routing holds the whole design: at 12 threads
# it took 32 GB, so it runs at 8 beside nothing else heavy.
ECO_ROUTE_CORES := 8
ECO_SETTINGS := eco1 $(SETTINGS) $(ECO_ROUTE_CORES)
ECO_SHARED_STAMPS := $(WORK_HOME)/stamps/eco1
ECO_SHARED_SETTINGS := eco1 $(WINDOW) $(DONT_USE) $(NUM_CORES)
ECO_RTL := $(patsubst rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(2) \
  SDC_FILE=$(CURDIR)/$(SDC) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(WINDOW),WINDOW=$(WINDOW))

# Patched copy of the RTL, model and testbench
eco1_source_inputs := eco/eco1.patch scripts/eco_source.sh design.json $(sort $(wildcard rtl/*.sv)) \
  model/pcx_reference_pkg.sv tb/adour_pcx_tb.sv
eco1_source_output := $(ECO_SRC)/design.json
eco1_source_command := scripts/eco_source.sh eco/eco1.patch $(ECO_SRC)

# Synthesis of the copy, with the release's script and settings
# Both outlines share one netlist, as their releases do.
eco1_synth_inputs := $(ECO_SHARED_STAMPS)/eco1_source.done flow/config.mk $(SDC)
eco1_synth_output := $(ECO_SYNTH_DIR)/1_2_yosys.v
eco1_synth_command := $(call ECO_ORFS,flow/config.mk,eco1) VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys

# ECO netlist: the release's synthesized netlist with the patch's gates
# The gates come from eco/eco1.gates through flow/eco1_gates.tcl, as in the
# layout patch. It is the reference of the command's equivalence check.
ECO_NETLIST := $(ECO_RESULTS)/eco1_netlist.v
eco1_netlist_inputs := $(STAMPS)/synth.done eco/eco1.gates flow/eco1_gates.tcl flow/eco1_netlist.tcl
eco1_netlist_output := $(ECO_NETLIST)
eco1_netlist_command := mkdir -p $(ECO_RESULTS) && \
  ECO1_SYNTH=$(RESULTS)/1_2_yosys.v ECO1_GATES=$(CURDIR)/eco/eco1.gates ECO1_NETLIST=$(ECO_NETLIST) \
  $(call ECO_ORFS,$(CONFIG),$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco1_netlist.tcl \
  RUN_LOG_NAME_STEM=eco1_netlist

# Fan-in cones against the full synthesis of the patched copy
# The release's netlist must differ in the registers of eco/eco1.registers
# alone, and the ECO netlist in none.
eco1_cones_inputs := $(ECO_SHARED_STAMPS)/eco1_synth.done $(STAMPS)/synth.done $(ECO_STAMPS)/eco1_netlist.done \
  eco/eco1.registers eco/eco1_netlist.registers scripts/compare_cones.sh scripts/compare_cones.ys
eco1_cones_output := $(ECO_REPORTS)/cones_netlist.txt
eco1_cones_command := mkdir -p $(ECO_REPORTS) && scripts/compare_cones.sh $(RESULTS)/1_2_yosys.v $(eco1_synth_output) \
  eco/eco1.registers $(ECO_REPORTS)/cones.txt && \
  scripts/compare_cones.sh $(ECO_NETLIST) $(eco1_synth_output) eco/eco1_netlist.registers $(ECO_REPORTS)/cones_netlist.txt

# Layout patch on the released final database
eco1_layout_inputs := $(ECO_STAMPS)/eco1_cones.done $(STAMPS)/gds.done flow/eco1.tcl flow/eco1_route.tcl \
  flow/eco1_gates.tcl eco/eco1.gates
eco1_layout_output := $(ECO_RESULTS)/6_1_fill.odb
eco1_layout_command := mkdir -p $(ECO_RESULTS) && cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
  START_ODB=$(RESULTS)/6_final.odb START_SPEF=$(RESULTS)/6_final.spef ECO1_GATES=$(CURDIR)/eco/eco1.gates \
  $(call ECO_ORFS,$(CONFIG),$(ECO_VARIANT)) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl \
  RUN_LOG_NAME_STEM=eco1

# Final report and GDS of the patched database
eco1_gds_inputs := $(ECO_STAMPS)/eco1_layout.done
eco1_gds_output := $(ECO_RESULTS)/6_final.gds
eco1_gds_command := $(call ECO_ORFS,$(CONFIG),$(ECO_VARIANT)) do-6_final.sdc do-6_report do-gds

# The source and synthesis stages serve both outlines, so their stamps and
# settings leave the variant out.
define eco_stage
$(2)/$(1).hash: FORCE $$(filter %.done,$$($(1)_inputs))
	+@scripts/stage_hash.sh $$@ $$($(1)_output) "$(3)" $$($(1)_inputs)

$(2)/$(1).done: $(2)/$(1).hash
	@echo "stage $(1): running"
	$$($(1)_command)
	@scripts/stage_hash.sh $(2)/$(1).hash $$($(1)_output) "$(3)" $$($(1)_inputs)
	cp $(2)/$(1).hash $$@
endef
$(foreach name,eco1_source eco1_synth,$(eval $(call eco_stage,$(name),$(ECO_SHARED_STAMPS),$(ECO_SHARED_SETTINGS))))
$(foreach name,eco1_netlist eco1_cones eco1_layout eco1_gds,$(eval $(call eco_stage,$(name),$(ECO_STAMPS),$(ECO_SETTINGS))))

.PHONY: eco1-source eco1-synth eco1-netlist eco1-cones eco1-layout eco1-gds
eco1-source: $(ECO_SHARED_STAMPS)/eco1_source.done
eco1-synth: $(ECO_SHARED_STAMPS)/eco1_synth.done
eco1-netlist: $(ECO_STAMPS)/eco1_netlist.done
eco1-cones: $(ECO_STAMPS)/eco1_cones.done
eco1-layout: $(ECO_STAMPS)/eco1_layout.done
eco1-gds: $(ECO_STAMPS)/eco1_gds.done

# Spare modules: release 1.3
# One module of eco/spares.module in each tile of a grid over the core,
# placed in the fill of ECO 1's final database of FLOW_VARIANT, with only the
# tie nets routed (flow/spares.tcl). Give ECO=spares to make signoff, views
# and the own checks to judge this database.
SPARES_VARIANT := spares_$(FLOW_VARIANT)
SPARES_RESULTS := $(WORK_HOME)/results/asap7/adour_pcx/$(SPARES_VARIANT)
SPARES_STAMPS := $(WORK_HOME)/stamps/$(SPARES_VARIANT)
ifeq ($(FLOW_VARIANT),compact)
SPARES_GRID := 7 5
else
SPARES_GRID := 8 5
endif
SPARES_SETTINGS := spares $(ECO_SETTINGS) $(SPARES_GRID)
SPARES_LIST := $(SPARES_RESULTS)/spares.txt

spares_layout_inputs := $(ECO_STAMPS)/eco1_gds.done flow/spares.tcl flow/eco1.tcl flow/eco1_route.tcl eco/spares.module
spares_layout_output := $(SPARES_RESULTS)/6_1_fill.odb
spares_layout_command := mkdir -p $(SPARES_RESULTS) && cp $(ECO_RESULTS)/5_route.sdc $(SPARES_RESULTS)/5_route.sdc && \
  START_ODB=$(ECO_RESULTS)/6_final.odb SPARES_MODULE=$(CURDIR)/eco/spares.module SPARES_GRID="$(SPARES_GRID)" \
  $(call ECO_ORFS,$(CONFIG),$(SPARES_VARIANT)) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl \
  RUN_LOG_NAME_STEM=spares

spares_gds_inputs := $(SPARES_STAMPS)/spares_layout.done
spares_gds_output := $(SPARES_RESULTS)/6_final.gds
spares_gds_command := $(call ECO_ORFS,$(CONFIG),$(SPARES_VARIANT)) do-6_final.sdc do-6_report do-gds

$(foreach name,spares_layout spares_gds,$(eval $(call eco_stage,$(name),$(SPARES_STAMPS),$(SPARES_SETTINGS))))

.PHONY: spares-layout spares-gds
spares-layout: $(SPARES_STAMPS)/spares_layout.done
spares-gds: $(SPARES_STAMPS)/spares_gds.done

# ECO 2: the resets held across the exit from scan mode
# The patch eco/eco2.patch applies to ECO 1's copy. Release 1.4 lays the copy
# out from synthesis (LAYOUT=r14). The layout patch of ECO 2 on ECO 1's final
# databases (flow/eco2_gates.tcl, flow/eco2_netlist.tcl, flow/eco2.tcl and
# signoff/adour_pcx_eco2.toml) is no longer built: README names the commit
# whose Makefile runs it.
ECO2_SRC := build/eco2/src
ECO2_SHARED_STAMPS := $(WORK_HOME)/stamps/eco2
ECO2_SHARED_SETTINGS := eco2 $(ECO_SHARED_SETTINGS)

# Copy with both patches
eco2_source_inputs := eco/eco1.patch eco/eco2.patch scripts/eco_source.sh design.json $(sort $(wildcard rtl/*.sv)) \
  model/pcx_reference_pkg.sv tb/adour_pcx_tb.sv
eco2_source_output := $(ECO2_SRC)/design.json
eco2_source_command := scripts/eco_source.sh eco/eco1.patch $(ECO2_SRC) && \
  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < eco/eco2.patch && \
  ! find $(ECO2_SRC) -name '*.rej' | grep -q .

$(foreach name,eco2_source,$(eval $(call eco_stage,$(name),$(ECO2_SHARED_STAMPS),$(ECO2_SHARED_SETTINGS))))

# The release 1.4 layout synthesizes the copy
ifeq ($(LAYOUT),r14)
$(STAMPS)/synth.hash: $(ECO2_SHARED_STAMPS)/eco2_source.done
endif

.PHONY: eco2-source
eco2-source: $(ECO2_SHARED_STAMPS)/eco2_source.done

# Sign-off of the final design
# The command runs first, then the project's own checks on the final database
# and netlist. Every check runs even when an earlier one fails, and only
# SIGNOFF PASS from the command counts as signed off.
FINAL_ODB_RELEASE := $(RESULTS)/6_final.odb
OWN_CHECKS := final-insertion final-interface final-utilization final-slvt-share final-reset-x final-scan-sim final-switch-sim final-switch-sdf
ifeq ($(ECO),spares)
FINAL_ODB := $(SPARES_RESULTS)/6_final.odb
FINAL_DEP ?= $(SPARES_STAMPS)/spares_gds.done
FINAL_NETLIST := build/final/adour_pcx_$(SPARES_VARIANT).v
FINAL_LOGS := build/final/$(SPARES_VARIANT)
SIM_OUT := build/sim/$(SPARES_VARIANT)
SIGNOFF_CONFIG := signoff/adour_pcx_spares.toml
SIGNOFF_OUT := build/signoff/adour_pcx_$(SPARES_VARIANT)
VIEWS := build/views_$(SPARES_VARIANT)
VIEWS_NAME := $(SPARES_VARIANT)
CLOCK_WIRES_START := $(ECO_RESULTS)/6_final.odb
OWN_CHECKS += final-clock-wires final-spares
ifeq ($(FLOW_VARIANT),compact)
TILE_TARGETS := 143.5 119.9 108.6
else
TILE_TARGETS := 145.3 121.4 110.3
endif
else ifeq ($(ECO),eco1)
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_DEP ?= $(ECO_STAMPS)/eco1_gds.done
FINAL_NETLIST := build/final/adour_pcx_$(ECO_VARIANT).v
FINAL_LOGS := build/final/$(ECO_VARIANT)
SIM_OUT := build/sim/$(ECO_VARIANT)
SIGNOFF_CONFIG := signoff/adour_pcx_eco1.toml
SIGNOFF_OUT := build/signoff/adour_pcx_$(ECO_VARIANT)
VIEWS := build/views_$(ECO_VARIANT)
VIEWS_NAME := $(ECO_VARIANT)
CLOCK_WIRES_START := $(FINAL_ODB_RELEASE)
OWN_CHECKS += final-clock-wires
# The tiles' targets published for the outline at SS, TT and FF
ifeq ($(FLOW_VARIANT),compact)
TILE_TARGETS := 143.5 119.9 108.6
else
TILE_TARGETS := 145.3 121.4 110.3
endif
else ifeq ($(LAYOUT),r14)
# Release 1.4: the layout's own stage chain, judged against the tiles'
# targets published for the outline, so that it replaces release 1.2 in place
FINAL_ODB := $(FINAL_ODB_RELEASE)
FINAL_DEP ?= $(STAMPS)/gds.done $(ECO2_SHARED_STAMPS)/eco2_source.done
FINAL_NETLIST := build/final/adour_pcx_$(LAYOUT_VARIANT).v
FINAL_LOGS := build/final/$(LAYOUT_VARIANT)
SIM_OUT := build/sim/$(LAYOUT_VARIANT)
SIGNOFF_CONFIG := signoff/adour_pcx_r14$(if $(filter compact,$(FLOW_VARIANT)),_compact).toml
SIGNOFF_OUT := build/signoff/adour_pcx_$(LAYOUT_VARIANT)
VIEWS := build/views_$(LAYOUT_VARIANT)
VIEWS_NAME := $(LAYOUT_VARIANT)
# The views read the sign-off modes' constraint files, the exit latch cuts too
VIEWS_SDC := constraints/adour_pcx.sdc constraints/r14_exit_latch.sdc
ifeq ($(FLOW_VARIANT),compact)
TILE_TARGETS := 143.5 119.9 108.6
else
TILE_TARGETS := 145.3 121.4 110.3
endif
else
FINAL_ODB := $(FINAL_ODB_RELEASE)
# The final design's stage chain, the sign-off ECO included. A variant
# copied in by hand has no stages of its own: give FINAL_DEP= (empty).
FINAL_DEP ?= $(STAMPS)/gds.done
FINAL_NETLIST := build/final/adour_pcx_$(FLOW_VARIANT).v
FINAL_LOGS := build/final/$(FLOW_VARIANT)
SIM_OUT := build/sim/$(FLOW_VARIANT)
SIGNOFF_OUT := build/signoff/adour_pcx_$(FLOW_VARIANT)
VIEWS_NAME := $(FLOW_VARIANT)
endif

.PHONY: signoff signoff-command own-checks $(OWN_CHECKS) final-clock-wires final-spares
signoff: $(FINAL_DEP)
	@failed=""; \
	$(MAKE) --no-print-directory signoff-command || failed="$$failed signoff-command"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS"

signoff-command: $(FINAL_DEP)
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) $(if $(RECORD),--record) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	@tail -n 1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS" || { echo "signoff-command: not signed off"; exit 1; }

own-checks:
	$(MAKE) --no-print-directory -k -j 4 $(OWN_CHECKS)

# Insertion and skew with the command's extracted parasitics, one corner a session
final-insertion: $(FINAL_DEP)
	failed=0; for mode in fast slow; do for corner in slow typical fast; do \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  CORNERS=$$corner SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef ODB=$(FINAL_ODB) SDC=$(SDC) MODE=$$mode \
	    $(OPENROAD) scripts/clock_insertion.tcl || failed=1; \
	done; done; exit $$failed

# Tiles' interface registers at both ends of their balance tolerance
# The integration notes allow the chip to clock them up to TILE_TOLERANCE ps
# from this block's mean register arrival. One mode, corner and end a session.
# An ECO takes its release's published targets (TILE_TARGETS) instead.
TILE_TOLERANCE := 25
final-interface: $(FINAL_DEP)
	@mkdir -p $(FINAL_LOGS); pids=""; logs=""; \
	for mode in fast slow; do for corner in slow typical fast; do for offset in -$(TILE_TOLERANCE) $(TILE_TOLERANCE); do \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  target=$$(set -- $(TILE_TARGETS); case $$corner in slow) echo $${1:-};; typical) echo $${2:-};; fast) echo $${3:-};; esac); \
	  log=$(FINAL_LOGS)/interface_$${mode}_$${corner}_$${offset}.log; logs="$$logs $$log"; \
	  CORNERS=$$corner SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef ODB=$(FINAL_ODB) SDC=$(SDC) MODE=$$mode TILE_OFFSET=$$offset TILE_TARGET=$$target \
	    $(OPENROAD) scripts/interface_timing.tcl > $$log 2>&1 & pids="$$pids $$!"; \
	done; done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $$logs; do grep "^interface_timing:" $$log || { echo "final-interface: $$log has no result"; failed=1; }; done; \
	exit $$failed

# Clock wires of the ECO's database against its start
final-clock-wires: $(FINAL_DEP)
	START=$(CLOCK_WIRES_START) ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_clock_wires.tcl

# Spare list against the spares database
final-spares: $(FINAL_DEP)
	ODB=$(FINAL_ODB) SPARES=$(SPARES_LIST) MODULE=eco/spares.module GRID="$(SPARES_GRID)" TILE_MARGIN=12 \
	  $(OPENROAD) scripts/check_spares.tcl

final-utilization: $(FINAL_DEP)
	ODB=$(FINAL_ODB) $(OPENROAD) scripts/utilization.tcl

final-slvt-share: $(FINAL_DEP)
	ODB=$(FINAL_ODB) $(OPENROAD) scripts/slvt_share.tcl

$(FINAL_NETLIST): $(FINAL_DEP)
	ODB=$(FINAL_ODB) OUT=$@ $(OPENROAD) scripts/write_netlist.tcl

final-reset-x: $(FINAL_NETLIST)
	SIM_OUT=$(SIM_OUT) tests/reset_x/run.sh $(FINAL_NETLIST)

final-scan-sim: $(FINAL_NETLIST)
	CHAIN_REPORT=$(REPORTS)/scan_chains.txt SIM_OUT=$(SIM_OUT) tests/scan/run.sh $(FINAL_NETLIST)

final-switch-sim: $(FINAL_NETLIST)
	@mkdir -p $(FINAL_LOGS); pids=""; \
	for case in switch resets reset_switch; do \
	  CASE=$$case SIM_OUT=$(SIM_OUT) tests/switch/run.sh $(FINAL_NETLIST) > $(FINAL_LOGS)/switch_$$case.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for case in switch resets reset_switch; do tail -n 5 $(FINAL_LOGS)/switch_$$case.log; done; \
	exit $$failed

# Switch runs with the layout's delays on the switch and the clock port buffers
# Icarus cannot annotate the whole netlist in useful time (doc/simulation.rst).
# Each corner's SDF and annotated copies are prepared once, then the three
# cases of both corners run side by side.
SWITCH_SCOPE := ^(esc_u_clock_switch_|eco_clk_[ab]_buffer)
final-switch-sdf: $(FINAL_NETLIST)
	@mkdir -p $(FINAL_LOGS); failed=0; pids=""; \
	for corner in slow fast; do \
	  spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef CORNERS=$$corner \
	    OUT=$(FINAL_LOGS)/adour_pcx_$$corner.sdf \
	    $(OPENROAD) scripts/write_sdf.tcl > $(FINAL_LOGS)/sdf_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { tail -n 5 $(FINAL_LOGS)/sdf_*.log; echo "final-switch-sdf: FAIL (SDF not written)"; exit 1; }; \
	for corner in slow fast; do \
	  value=$$(case $$corner in slow) echo max;; fast) echo min;; esac); \
	  PREPARE_ONLY=1 SDF=$(FINAL_LOGS)/adour_pcx_$$corner.sdf SDF_VALUE=$$value SDF_SCOPE='$(SWITCH_SCOPE)' \
	    SIM_OUT=$(SIM_OUT) tests/switch/run.sh $(FINAL_NETLIST) || { echo "final-switch-sdf: FAIL (annotation not prepared)"; exit 1; }; \
	done; \
	pids=""; logs=""; \
	for corner in slow fast; do for case in switch resets reset_switch; do \
	  value=$$(case $$corner in slow) echo max;; fast) echo min;; esac); \
	  log=$(FINAL_LOGS)/switch_sdf_$${corner}_$$case.log; logs="$$logs $$log"; \
	  CASE=$$case SDF=$(FINAL_LOGS)/adour_pcx_$$corner.sdf SDF_VALUE=$$value SDF_SCOPE='$(SWITCH_SCOPE)' \
	    RUN_TAG=sdf_$${corner}_$$case SIM_OUT=$(SIM_OUT) tests/switch/run.sh $(FINAL_NETLIST) > $$log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $$logs; do echo "== $$log"; grep -E "^switch: (longest|clk_core_out narrowest|.*gate|PASS|FAIL)" $$log | tail -n 8; done; \
	exit $$failed

# Hand-off views
# scripts/write_views.sh writes each view from the final database and the
# parasitics that make signoff extracted, then reads every one back. Each
# Liberty view comes from a session with its corner alone.
.PHONY: views
views: $(FINAL_DEP)
	FLOW_HOME=$(FLOW_HOME) VIEWS_SDC="$(VIEWS_SDC)" scripts/write_views.sh $(VIEWS_NAME) $(VIEWS)
