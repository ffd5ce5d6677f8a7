SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= design.json
BUILD ?= build/flow
# Placement, repair and routing repeat exactly only at one thread count, so every stage and the sign-off run use
# this one: 12 of the machine's 15 cores, which leaves room for the shell and a CI run beside it.
THREADS ?= 12

export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(abspath $(BUILD))
export MUG_ROOT := $(CURDIR)
export THREADS

RTL := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN)),$(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Yosys maps every flop to DFFHQx4 unless barred, and that cell has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_DIR)/orfs \
	VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/mug/base
ORFS_REPORTS := $(BUILD_DIR)/orfs/reports/asap7/mug/base

.PHONY: all check synth floorplan place placed cts hold route droute eco final gds congestion correlation timing flow-ci flow-check latency scan-shift reset-x signoff views picture activity power breakdown clean FORCE
all: timing flow-check

# the test command of CI: model tests, bench, coverage and mutants, the flow through placement and its checks
check:
	THREADS=$(THREADS) bash tests/check.sh

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/reports/gate.done
placed: $(BUILD)/detail.odb
cts: $(BUILD)/reports/clock.done
hold: $(BUILD)/hold.odb
route: $(BUILD)/route.odb
droute: $(BUILD)/droute.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
timing: $(BUILD)/reports/timing.done

# content stamps
# A stage reruns only when the checksum of its inputs changes. The stamp file is rewritten only then, so make sees no newer prerequisite otherwise.
define stamp
$(BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
# Synthesis takes only the clock period from the constraints, so only that is stamped.
$(BUILD)/stamps/period: constraints/func.sdc
	@mkdir -p $(@D)
	@sed -nE 's/.*-period ([0-9.]+).*/\1/p' $< | head -n 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,synth,$(sort $(RTL)) flow/config.mk flow/register_names.tcl flow/flop_names.tcl $(BUILD)/stamps/period $(wildcard $(DESIGN))))
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.md5
	rm -rf $(BUILD_DIR)/orfs
	@mkdir -p $(BUILD)/logs
	time $(ORFS) do-yosys-canonicalize do-yosys 2>&1 | tail -n 40 > $(BUILD)/logs/synth.log
	NETLIST_IN=$(ORFS_RESULTS)/1_2_yosys.v NETLIST_OUT=$@ DESIGN_NAME=mug yosys -q -l $(BUILD)/logs/flop_names.log -c flow/flop_names.tcl
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt

# openroad run: the whole output goes to a log, and the stage's own summary lines or the error to the terminal
define openroad
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1) $(2)"
	@start=$$(date +%s); $(1) $(OPENROAD) $(2) > $(BUILD)/logs/$(3).log 2>&1 || { tail -n 8 $(BUILD)/logs/$(3).log; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/$(3).log
	@grep -E "^[a-z][a-z_ ]*: " $(BUILD)/logs/$(3).log || true
endef

# own stages
define stage
$(eval $(call stamp,$(1),flow/$(1).tcl flow/load.tcl $(2)))
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).md5
	$$(call openroad,$(3),flow/$(1).tcl,$(1))
endef

$(eval $(call stage,floorplan,$(BUILD)/1_synth.v flow/checks.tcl))
$(eval $(call stage,scan_replace,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan_replace.odb flow/checks.tcl))
$(eval $(call stage,global_place,$(BUILD)/pdn.odb $(SDC)))
$(eval $(call stage,stitch,$(BUILD)/global_place.odb flow/chain_ends.tcl))
$(eval $(call stage,repair,$(BUILD)/stitch.odb $(SDC)))
$(eval $(call stage,detail,$(BUILD)/repair.odb flow/checks.tcl))
# The tree stage repairs setup at the slow corner, and the hold stage repairs hold at both corners.
$(eval $(call stage,cts,$(BUILD)/detail.odb $(SDC)))
$(eval $(call stage,hold,$(BUILD)/cts.odb $(SDC),CORNERS="slow fast"))

# routing
# Global route reports setup and hold at both corners. Detailed route and fill need no timing.
$(eval $(call stage,route,$(BUILD)/hold.odb $(SDC),CORNERS="slow fast"))
$(eval $(call stage,droute,$(BUILD)/route.odb))
# The ECO stage extracts the routed database in a session of its own, repairs slew, setup and hold on that extraction
# by sizing and buffering, and routes the changed nets again. It then extracts its own result into eco.spef, which
# the later timing reports read.
$(eval $(call stamp,eco,flow/eco.tcl flow/chain_ends.tcl flow/extract.tcl flow/load.tcl $(BUILD)/droute.odb $(SDC)))
$(BUILD)/eco.odb: $(BUILD)/stamps/eco.md5
	$(call openroad,STAGE=droute,flow/extract.tcl,extract)
	$(call openroad,CORNERS="slow fast",flow/eco.tcl,eco)
$(BUILD)/eco.spef: $(BUILD)/eco.odb ;
$(eval $(call stage,final,$(BUILD)/eco.odb flow/checks.tcl))

# the final stage writes its DEF and netlists beside the database
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_pg.v: $(BUILD)/final.odb ;

# layout
$(eval $(call stamp,gds,scripts/stream.sh $(BUILD)/final.def))
$(BUILD)/final.gds: $(BUILD)/stamps/gds.md5
	bash scripts/stream.sh

# congestion map of the global route; after an overflow, give CONGESTION_ODB=$(BUILD)/route-failed.odb
CONGESTION_ODB ?= $(BUILD)/route.odb
congestion:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	ODB=$(abspath $(CONGESTION_ODB)) PNG=$(BUILD_DIR)/reports/congestion.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit -threads $(THREADS) scripts/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1 \
		|| { tail -n 5 $(BUILD)/logs/congestion.log; exit 1; }
	@grep -E "^congestion: " $(BUILD)/logs/congestion.log
	convert $(BUILD_DIR)/reports/congestion.png -resize 640x -colors 16 doc/congestion.png

# checks through global placement, in each mode
$(eval $(call stamp,gate,flow/gate.tcl flow/checks.tcl flow/load.tcl $(BUILD)/stitch.odb $(SDC)))
$(BUILD)/reports/gate.done: $(BUILD)/stamps/gate.md5
	$(call openroad,MODE=func,flow/gate.tcl,gate_func)
	$(call openroad,MODE=shift,flow/gate.tcl,gate_shift)
	touch $@

# timing in each mode
$(eval $(call stamp,timing,flow/timing.tcl flow/load.tcl $(BUILD)/detail.odb $(SDC)))
$(BUILD)/reports/timing.done: $(BUILD)/stamps/timing.md5
	$(call openroad,MODE=func,flow/timing.tcl,timing_func)
	$(call openroad,MODE=shift,flow/timing.tcl,timing_shift)
	touch $@

# own checks
# flow-ci holds the placed database to the floorplan, scan and threshold-voltage targets. flow-check adds the register fanout after repair.
SCRIPT = $(OPENROAD) scripts/$(1).tcl > $(BUILD)/logs/$(1)$(2).log 2>&1; status=$$?; grep -E "^[a-z][a-z ]*: |FAIL" $(BUILD)/logs/$(1)$(2).log; exit $$status

flow-ci: $(BUILD)/reports/gate.done
	@ODB=$(BUILD)/stitch.odb $(call SCRIPT,check_floorplan)
	@ODB=$(BUILD)/scan_replace.odb $(call SCRIPT,utilization)
	@ODB=$(BUILD)/stitch.odb $(call SCRIPT,vt_share,_placed)

flow-check: flow-ci $(BUILD)/detail.odb
	@ODB=$(BUILD)/detail.odb $(call SCRIPT,vt_share)
	@ODB=$(BUILD)/detail.odb $(call SCRIPT,fanout)

# both pipeline latencies, timed at the macro pins in an RTL simulation
latency:
	bash scripts/latency.sh

# skew and insertion per domain and per gated branch
$(eval $(call stamp,clock,scripts/clock_report.tcl flow/load.tcl $(BUILD)/hold.odb $(SDC)))
$(BUILD)/reports/clock.done: $(BUILD)/stamps/clock.md5
	@mkdir -p $(BUILD)/logs
	@ODB=$(BUILD)/hold.odb CORNERS="slow fast" $(call SCRIPT,clock_report)
	touch $@

# sign-off's worst endpoints against each stage's own timing, from a finished sign-off run (SIGNOFF_OUT)
SIGNOFF_OUT ?= build/signoff/mug
CORRELATION := $(BUILD)/reports/correlation
correlation: $(foreach stage,tree hold route eco,$(CORRELATION)/$(stage).tsv)
	python3 scripts/correlation.py $(CORRELATION) > $(CORRELATION)/correlation.rst
	@cat $(CORRELATION)/correlation.rst

$(CORRELATION)/%.tsv: FORCE
	@mkdir -p $(@D) $(BUILD)/logs
	@STAGE=$* SIGNOFF_DIR=$(abspath $(SIGNOFF_OUT)) OUT=$(abspath $@) $(OPENROAD) scripts/correlation.tcl \
		> $(BUILD)/logs/correlation_$*.log 2>&1 || { tail -n 5 $(BUILD)/logs/correlation_$*.log; exit 1; }
	@grep -E "^correlation: " $(BUILD)/logs/correlation_$*.log

# scan shift through every chain, and the four-state reset check
scan-shift: $(BUILD)/final.odb
	ODB=$< OUT=build/scan_shift THREADS=$(THREADS) bash scripts/scan_shift.sh

# NETLIST=$(BUILD)/final.v takes the routed netlist instead of the synthesized one
NETLIST ?= $(BUILD)/1_synth.v
reset-x: $(NETLIST)
	NETLIST=$< OUT=build/reset_x bash scripts/reset_x.sh

# everything from the committed files to GDS, the own checks and the full sign-off run
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# hand-off views of the final database, then each read back by the tool that uses it
# RUN names the run in the views' report and notes; SIGNOFF_DIR gives the sign-off output to compare port slacks with.
RUN ?= $(shell git rev-parse --short HEAD)
views: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final_pg.v $(BUILD)/final.gds $(BUILD)/eco.spef
	RUN=$(RUN) THREADS=$(THREADS) bash scripts/views.sh
	bash scripts/readback.sh

# the flow's own power estimate of a stage database on the workload's activity at TT, for example POWER_STAGE=cts
# Neither target rebuilds a stage: each reads the databases that are there.
POWER_STAGE ?= final
power:
	ODB=$(BUILD)/$(POWER_STAGE).odb $(if $(filter final,$(POWER_STAGE)),SPEF=$(BUILD)/eco.spef) OUT=build/power/$(POWER_STAGE) THREADS=$(THREADS) \
		bash scripts/power_estimate.sh

# power by class, unit and flow stage, from sign-off's per-instance table (or POWER_TABLE=build/power/final/instances.tsv)
POWER_TABLE ?= build/signoff/mug/power/instances.tsv
POWER_REPORT ?= build/signoff/mug/report.json
breakdown:
	@mkdir -p build/power $(BUILD)/logs
	BUILD=$(BUILD_DIR) OUT=build/power/cell_stages.tsv $(OPENROAD) scripts/cell_stages.tcl > $(BUILD)/logs/cell_stages.log 2>&1 \
		|| { tail -n 5 $(BUILD)/logs/cell_stages.log; exit 1; }
	python3 scripts/power_breakdown.py --stages build/power/cell_stages.tsv --power $(POWER_TABLE) \
		$(if $(filter build/signoff/%,$(POWER_TABLE)),--report $(POWER_REPORT),--no-report) --out build/power/breakdown

# workload activity of every register: clocked share and new-value share, from an RTL simulation of the workload run
activity: $(BUILD)/1_synth.v
	NETLIST=$(BUILD)/1_synth.v bash scripts/activity.sh

picture: $(BUILD)/final.odb
	@mkdir -p doc $(BUILD)/reports
	ODB=$< PNG=$(BUILD_DIR)/reports/layout_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/reports/layout_full.png -resize 640x -colors 16 doc/layout.png

clean:
	rm -rf $(BUILD)
